=====================
Release 1.0: sign-off
=====================

Release 1.0 is commit ab9e1bd. A fresh clone of that commit, with build/ a link to an
empty folder, ran ``make signoff``, which built every level to GDS and the hand-off views,
ran ``signoff run signoff/grep_engine.toml --release``, wrote the IR results and ran the
project's own checks. Every step passed, and the whole command took 44 minutes 27
seconds of wall time, 35 minutes of it in sign-off. signoff/pending had no rows.

Step lines::

  build                passed    169 s
  views                passed    335 s
  signoff              passed   2098 s  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ir                   passed      5 s
  xprop                passed      2 s  xprop-netlist: PASS
  scan                 passed      3 s  scan: PASS
  bist                 passed      4 s  bist: PASS
  utilization          passed      8 s  utilization: PASS
  vt                   passed      8 s  vt share: PASS
  final-floorplan      passed      4 s  check_floorplan: all checks passed
  views-physical       passed     14 s  views-physical: 7 passed, 0 failed
  isolation            passed     60 s  isolation: PASS
  12 passed, 0 failed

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
checksum), and every figure equals sign-off 4's.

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
     - CHECK PASS in 60 s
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
     - 164 KB
   * - grep_engine_ss.lib, grep_engine_tt.lib, grep_engine_ff.lib
     - 2.9 MB, 2.9 MB, 2.8 MB
   * - grep_engine.ss.spef, grep_engine.ff.spef
     - 141 MB each
   * - sdc/func.sdc, sdc/lanes_off.sdc, sdc/scan_shift.sdc
     - 7.1 KB, 7.5 KB, 7.4 KB
   * - grep_engine.upf, pin_map.csv, bump_map.csv
     - 2.2 KB, 44 KB, 0.6 KB
   * - ir/ (three drop maps and ir_results.csv)
     - 124 KB

Not part of ``make signoff``: the timing checks of the hand-off views
(``make check-views-timing``), which ran afterwards on the same build and are recorded in
runs/handoff-timing.rst, and the bad-input runs of each own check.
