========================
Sign-off 4: SIGNOFF PASS
========================

``signoff run signoff/grep_engine.toml -j 6 --record`` on a fresh clone of commit
fdf5218, built there with ``make finish gds`` at the default thread count, gave SIGNOFF
PASS in 47 minutes: 28 checks passed, none failed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The run rewrote runs/signoff.csv.

Two inputs changed since sign-off 3. The locked limits now hold the frozen outline as a
goal on ``die_area_um2`` (51,750 to 51,770 um2), which the run meets at 51,760 um2. The
scan_shift mode no longer holds ``scan_en`` at 1: it is timed as an input under its port
budget against both clocks, so the mode now times the enable tree to every ``SE`` pin,
shift and capture. The layout is the one of sign-off 3, since the flow reads only the
functional constraints: the final DEF has the same checksum.

Report lines::

  PASS  slack        63 of 63 items passed, 718 s
  PASS  ir           3 of 3 items passed, 1884 s
  PASS  mutants      2 of 2 items passed, 2333 s
  PASS  clocks       24 of 24 items passed, 2767 s
  PASS  sdc          30 of 30 items passed, 2768 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS grep_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3 (1a28a54)
     - Sign-off 4 (fdf5218)
   * - setup slack func / lanes_off / scan_shift at SS
     - +22.4 / +56.5 / +5,649 ps
     - +22.4 / +56.5 / +3,772 ps
   * - hold slack at FF, every mode
     - +7.6 ps
     - +7.6 ps
   * - IR drop VDD / VDD_LANE / VSS (limit 2.4%)
     - 1.68 / 1.06 / 1.14%
     - 1.68 / 1.06 / 1.14%
   * - power over the peak window
     - 52.2 mW
     - 52.2 mW
   * - port skew, worst mode
     - 11.1 ps
     - 20.3 ps (scan_shift, 23,247 port registers)
   * - timed endpoints
     - 107,571
     - 132,293
   * - exceptions / excepted endpoints
     - 16 / 522
     - 15 / 49,966

The worst scan_shift setup path now runs from ``scan_en`` through the enable tree (2,082
ps at SS, 16 repeaters) to the ``SE`` pins of lane 1's matcher, after the 4 ns budget.
The ``SE`` pins add about 24,700 timed endpoints. Because ``scan_en`` carries an input
delay against each clock, its paths into the other clock's registers fall under the
bounded crossings between clk and pclk, which is why the excepted endpoints rose; each
register's ``SE`` pin is still timed with setup and hold against its own clock. The
case analysis that went away is the one exception fewer. runs/paths-signoff-4.rst lists
the worst paths of each mode.

Not run in sign-off, by design of the command: the scan shift simulation, the isolation
simulation, BIST on the final netlist, the four-state reset check, utilization and SLVT
share. They run in ``make signoff``.
