=======================
Release 1.0.1: sign-off
=======================

Release 1.0.1 is commit 18c3c36. It changes no RTL and no layout, and adds the workload
record, the lane rate's breakdown, the lane trials, power by case and rail, and one
hand-off SDC per mode and corner. A fresh clone of that commit, with build/ a link to
an empty folder, ran ``make signoff``. It built every level to GDS and the hand-off
views, ran ``signoff run signoff/grep_engine.toml --release``, wrote the IR results,
checked the nine hand-off SDC files and the three Liberty views, and ran the project's
own checks. Every step passed, and the whole command took 84 minutes 47 seconds of wall
time on 2026-12-23 and 24 (23:30 to 00:55 UTC), 44 minutes of it in sign-off.
signoff/pending had no rows. A CI run (.ci/run on another fresh clone of the same
commit, with HOME empty) passed 12 of 12 steps in 7 minutes 8 seconds beside the build
step.

Step lines::

  build                passed    302 s
  views                passed    372 s  -rw-r--r-- 1 root root 7112 Dec 23 23:39 scan_shift.tt.sdc
  signoff              passed   2611 s  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ir                   passed      6 s  ir_results: VSS        7.99 mV  1.14 % (limit 2.4 %) at (133.326, 139.320) g_lane[2].u_lane/clkbuf_0
  views-timing         passed    514 s  timing views: 24 passed, 0 failed
  xprop                passed      2 s  xprop-netlist: PASS
  scan                 passed      4 s  scan: PASS
  bist                 passed      5 s  bist: PASS
  utilization          passed      7 s  utilization: PASS
  vt                   passed      8 s  vt share: PASS
  final-floorplan      passed      4 s  check_floorplan: all checks passed
  views-physical       passed     14 s  views-physical: 7 passed, 0 failed
  lane-trials          passed     37 s  bad_near_128: failed on its bad input (stream), as it must
  workload-record      passed      8 s  workload record: up to date
  isolation            passed     83 s  isolation: PASS
  power                passed   1267 s  power_table: FAIL: build/power/bad/raise_instance/tt.peak.rpt: total power of ...
  16 passed, 0 failed

The power step's last line is the table step refusing its second bad input, as the step
requires. The sign-off report gave verdict PASS with the release bars applied, and its
record check found all 18 main figures within 2% of runs/signoff.csv. The final DEF has
the same checksum (62893f23) as in release 1.0 and sign-off 3 and 4, and every sign-off
figure equals release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 run
   * - setup slack at SS: func / lanes_off / scan_shift
     - +22.4 / +56.5 / +3,772 ps
   * - hold slack at FF, every mode
     - +7.6 ps
   * - IR drop VDD / VDD_LANE / VSS (limit 2.4%)
     - 1.68 / 1.06 / 1.14%
   * - power over the peak window (sign-off)
     - 52.2 mW
   * - lane rate (bench, workload run)
     - 6.099 bytes per cycle, margin 1.6%
   * - hand-off SDC, nine files against sign-off
     - worst slack within 0.01 ps, 142 port paths within 0.05 ps
   * - Liberty views against the flat design
     - within 0.52 ps (hit_tdata[0] at tt)
   * - power at tt, peak, VDD / VDD_LANE (make power-modes)
     - 11.95 / 36.95 mW
   * - VDD_LANE idle with the rail up, at tt (leakage at ss / tt / ff)
     - 4.85 mW (1.50 / 0.52 / 0.46 mW)
   * - utilization, die area
     - 52.59%, 51,760 um2

The power step ran the four netlist simulations and the six timing sessions three jobs
at a time, in 21 minutes, and its table equals that of the development run of e0a5dc3
in every figure. The three views of the Liberty check and their port paths are in
runs/handoff-timing.rst.

Hand-off files written by the run's ``make views`` into build/handoff/:

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - grep_engine.gds
     - 154 MB
   * - grep_engine.v, grep_engine_pg.v
     - 19 MB, 23 MB
   * - grep_engine.lef
     - 161 KB
   * - grep_engine_ss.lib, grep_engine_tt.lib, grep_engine_ff.lib
     - 2.9 MB, 2.9 MB, 2.8 MB
   * - grep_engine.ss.spef, grep_engine.ff.spef
     - 184 MB each
   * - sdc/MODE.CORNER.sdc, nine files
     - 6.6 to 7.1 KB each
   * - grep_engine.upf, pin_map.csv, bump_map.csv
     - 2.2 KB, 44 KB, 0.6 KB
   * - ir/ (three drop maps and ir_results.csv)
     - 124 KB

The views step took 372 s against 778 s in release 1.0's run, with the same work less
the join of the SDC files; the machine was less loaded, and the difference was not
broken down further. Not part of ``make signoff``: ``make check-views-timing-bad``,
whose four bad inputs were refused on the development build on 2026-12-23, and the
bad-input runs of the netlist checks (``make check-bad``), which were not run for this
release.
