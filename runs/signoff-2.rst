===========================================
Sign-off 2: the first whole run to the end
===========================================

``signoff run signoff/grep_engine.toml -j 8`` on layout 2 (commit 7020dc5,
runs/layout-2.rst) ran every check in 47 minutes. The verdict was SIGNOFF FAIL with 26
checks passed and three failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, design, structure, grid, equiv, crossings, lvs,
       coverage, bench, parasitics, electrical, slack, corners, rtl, power, macros,
       gatesim, ir, routing, drc, mutants, constrained, clocks, goals
     - pass
   * - sdc, exceptions
     - fail: ``pin 'g_lane*u_clamp.u_iso_inv/A' not found`` in lanes_off, so its case
       analysis matched nothing
   * - record
     - error: runs/signoff.csv had no row yet
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at SS / lanes_off at SS / scan_shift at SS
     - +22.4 ps / +56.5 ps / +5,649 ps
   * - hold slack, worst (FF, every mode)
     - +7.6 ps
   * - clock latency, skew, slew at the registers
     - 375 ps, 28.7 ps, 54 ps
   * - port skew
     - 11.1 ps
   * - power over the peak window (5,587 to 10,137 ns of the workload)
     - 52.2 mW, of which macros 14.9, clock 11.2, leakage 1.5
   * - static IR drop (limit 2.4%)
     - VDD 1.68% (11.8 mV), VDD_LANE 1.06% (7.4 mV), VSS 1.14% (8.0 mV)
   * - DRC, router violations
     - 0, 0 (85,386 markers in the 14 rules that stock blocks break too)
   * - coverage
     - 99.7% of lines, 99.2% of branches
   * - mutants
     - 26 of 30 (86.7%), control 20 of 20
   * - cells
     - 74,636 synthesized, 95,346 placed, 23,339 registers
   * - utilization
     - 52.59%
   * - lane bytes per cycle
     - 6.099

Report lines::

  PASS  slack        63 of 63 items passed, 959 s
  PASS  ir           3 of 3 items passed, 1879 s
          drop/VDD 1.6843 % (at most 2.4), 11.8 mV at clkbuf_0_clk (17.334, 60.75)
          drop/VDD_LANE 1.0586 % (at most 2.4), 7.41 mV at clkbuf_leaf_46__05708_ (81.324, 152.01)
          drop/VSS 1.141 % (at most 2.4), 7.99 mV at g_lane[2].u_lane/clkbuf_0_g_lane_1__u_lane__06270_ (133.326, 139.32)
  FAIL  exceptions   2 of 3 items passed, 2823 s
          fail paths: 1 of 16 exceptions match no path in any mode: set_case_analysis at constraints/lanes_off.sdc:17
  FAIL  sdc          29 of 30 items passed, 2825 s
          fail read/lanes_off: constraints/lanes_off.sdc:17: pin 'g_lane*u_clamp.u_iso_inv/A' not found
  SIGNOFF FAIL grep_engine (not signed off): 26 passed; failed: sdc, exceptions, record

Cause: the three clamp inverters that the RTL instantiates (one per lane, giving the
inverted isolate signal to the clamp AND gates) were in the floorplan database and gone
after the clock tree. Timing repair had removed them, keeping the function (equiv and
rtl pass) but not the instantiated isolation cells. The floorplan stage now marks every
clamp and test-mode gate do-not-touch (commit 5693ef8).

The four surviving mutants are listed with their reasons in doc/spec.rst, section
Verification.
