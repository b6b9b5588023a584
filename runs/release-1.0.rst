=====================
Release 1.0: sign-off
=====================

Release 1.0 is commit ed7ee91. A fresh clone of that commit, with build/ a link to an
empty folder, ran ``make signoff``, which built every level to GDS and the hand-off views,
ran ``signoff run signoff/grep_engine.toml --release``, wrote the IR results, checked the
hand-off SDC and timing views against sign-off's slack and the flat design, and ran the
project's own checks. Every step passed, and the whole command took 83 minutes 12
seconds of wall time, 53 minutes of it in sign-off. signoff/pending had no rows. A CI
run (.ci/run on another fresh clone of the same commit) shared the machine during the
first 9 minutes.

Step lines::

  build                passed    261 s
  views                passed    778 s
  signoff              passed   3172 s  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ir                   passed      9 s  ir_results: VSS        7.99 mV  1.14 % (limit 2.4 %) at (133.326, 139.320) g_lane[2].u_lane/clkbuf_0
  views-timing         passed    679 s  timing views: 24 passed, 0 failed
  xprop                passed      2 s  xprop-netlist: PASS
  scan                 passed      5 s  scan: PASS
  bist                 passed      7 s  bist: PASS
  utilization          passed     10 s  utilization: PASS
  vt                   passed     10 s  vt share: PASS
  final-floorplan      passed      5 s  check_floorplan: all checks passed
  views-physical       passed     21 s  views-physical: 7 passed, 0 failed
  isolation            passed     93 s  isolation: PASS
  13 passed, 0 failed

Sign-off report lines::

  PASS  slack        63 of 63 items passed
  PASS  ir           3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run's report gives verdict PASS with the release bars applied. The record check
compared the run's main figures with runs/signoff.csv from sign-off 4 and found all 18
within 2%. The layout is the one of sign-off 3 and sign-off 4 (the final DEF has the same
checksum, 62893f23), and every sign-off figure equals sign-off 4's. Sign-off's timing
audit of scan_shift at SS, on one thread, took about 38 minutes of the 53 (18:27 to
19:05 by its files) and set the step's length.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - setup slack at SS: func / lanes_off / scan_shift
     - +22.4 / +56.5 / +3,772 ps
   * - hold slack at FF, every mode
     - +7.6 ps
   * - IR drop VDD / VDD_LANE / VSS (limit 2.4%)
     - 1.68 / 1.06 / 1.14%
   * - power over the peak window
     - 52.2 mW
   * - utilization
     - 52.59%
   * - die area
     - 51,760 um2
   * - coverage, lines / branches
     - 99.7 / 99.2%
   * - mutants caught
     - 26 of 30, 20 of 20
   * - isolation simulation of the final netlist
     - CHECK PASS in 93 s
   * - scan chains
     - 6,204, 6,204, 6,204, 2,317, 2,318 and 88 flops

Hand-off files written by the run's ``make views`` into build/handoff/, with their sizes:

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
   * - sdc/func.sdc, sdc/lanes_off.sdc, sdc/scan_shift.sdc
     - 7.0 KB, 7.3 KB, 7.3 KB
   * - grep_engine.upf, pin_map.csv, bump_map.csv
     - 2.2 KB, 44 KB, 0.6 KB
   * - ir/ (three drop maps and ir_results.csv)
     - 124 KB

The views-timing step read each hand-off SDC in a fresh session on the hand-off netlist
and SPEF and gave sign-off's worst setup at SS and hold at FF in every mode within
0.05 ps, and timed each Liberty view under the hand-off derates within 0.4 ps of the
flat design (runs/handoff-timing.rst). Not part of ``make signoff``: the bad-input runs
of each own check.

Earlier release runs
====================

Two earlier commits passed ``make signoff`` from a fresh clone on the same layout (same
final DEF, same sign-off figures) and are superseded:

.. list-table::
   :header-rows: 1

   * - Commit
     - Steps, wall time
     - Why superseded
   * - ab9e1bd
     - 12 of 12, 44 minutes 27 seconds
     - The hand-off SPEF was the router's own extraction. ``make check-views-timing``,
       then outside ``make signoff`` and run afterwards, failed 2 of 4 comparisons
       (lanes_off setup 7.40 ps and scan_shift setup 44.88 ps below sign-off).
   * - 387fed1
     - 13 of 13, 72 minutes 26 seconds
     - SPEF extracted with the kit's rules (flow/extract.tcl) and the timing check in
       ``make signoff``; but the Liberty views were compared without the hand-off
       derates and within 40 ps, which hid the cause of a 29 ps difference (fixed in
       8f358c3, runs/handoff-timing.rst).

The views step took 335 s at ab9e1bd, 690 s at 387fed1 and 778 s here; the extraction
(85 s) is part of the growth, and the rest was not broken down.
