=====================
Release 1.3: sign-off
=====================

Release 1.3 is commit d556c7a. BLOCKS_FETCHED, which release 1.2 added as an ECO, is
ordinary RTL, and ``din_stage``'s register slices and the probe unit's ``trigram`` and
``read_and`` load only with their valid (doc/spec.rst, section Clock gating of the
always-on units). The layout is new on the frozen floorplan of release 1.0.1. A fresh
clone of that commit, with build/ a link to an empty folder, ran ``make signoff`` on
2026-12-24 from 19:41 to 21:08 UTC: 21 of 21 steps passed (86 minutes 44 seconds of wall time). The sign-off report gave verdict
PASS with the release bars applied, 29 checks passed, and its record check found all 18
main figures within 2% of runs/signoff.csv, which the recording run of a39692c wrote on a
layout with the same final DEF (md5 20c6b0cd). signoff/pending had no rows.

Step lines::

  build                passed    205 s  /opt/eda/bin/python3 flow/gds.py build/pnr/7_final.def build/pnr/grep_engine.gds
  views                passed    470 s  -rw-r--r-- 1 root root 7104 Dec 24 19:50 scan_shift.tt.sdc
  signoff              passed   2710 s  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, l
  ir                   passed      6 s  ir_results: VSS        7.36 mV  1.05 % (limit 2.4 %) at (133.326, 177.120) clkbu
  views-timing         passed    589 s  timing views: 24 passed, 0 failed
  xprop                passed      2 s  xprop-netlist: PASS
  scan                 passed      4 s  scan: PASS
  bist                 passed      8 s  bist: PASS
  utilization          passed     11 s  utilization: PASS
  final-floorplan      passed      5 s  check_floorplan: all checks passed
  vt                   passed     11 s  vt share: PASS
  views-physical       passed     21 s  views-physical: 7 passed, 0 failed
  isolation            passed     75 s  isolation: PASS
  workload-record      passed     10 s  workload record: up to date
  frozen-floorplan     passed      2 s  frozen-floorplan: PASS, pins, bumps and regions as in release 1.0.1
  directed             passed      3 s    DIRECTED FAIL held_end: block 1 byte 196: decoded 43, the model gives 30 (at 1
  backlog              passed     87 s    failed assertion lane_copy_engine._witness_.check_3129 at word_backlog.sv:20.7
  counter              passed      6 s    BENCH FAIL many: BLOCKS_FETCHED reads 0 during traffic, the fetch port went fr
  held                 passed     12 s  held-bad: all 5 faulty copies refused
  lane-trials          passed    203 s  bad_near_128: failed on its bad input (stream), as it must
  power                passed   1670 s  power-modes-bad: all three faulty inputs refused
  21 passed, 0 failed

The last lines of the directed, backlog and counter steps are those of their bad inputs,
which the steps require to fail.

.. list-table:: Release 1.2, the baseline and release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (fbf5d89)
     - Baseline (bb6b8e3)
     - Release 1.3 (d556c7a)
   * - setup at SS: func / lanes_off / scan_shift (ps)
     - +35.3 / +47.6 / +3,786
     - +25.7 / +31.4 / +3,714
     - +14.8 / +47.2 / +3,817
   * - setup at TT / FF, func (ps)
     - +266.2 / +335.5
     - +283.2 / +331.5
     - +257.9 / +312.1
   * - hold at SS / TT / FF, func (ps)
     - +26.4 / +14.6 / +6.1
     - +31.2 / +17.0 / +9.7
     - +30.3 / +16.7 / +7.9
   * - port skew of ``clk`` at SS (limit 50 ps)
     - 24.3 ps
     - 24.3 ps
     - 19.2 ps
   * - IR drop VDD / VDD_LANE / VSS (limit 2.4%)
     - 1.66 / 0.91 / 0.99%
     - 1.70 / 0.99 / 1.01%
     - 1.08 / 1.02 / 1.05%
   * - sign-off's power over the peak window
     - 50.61 mW
     - 51.43 mW
     - 46.90 mW
   * - VDD, tt: peak / average / idle / lanes off (mW)
     - 11.11 / 10.13 / 9.70 / 9.70
     - 11.53 / 10.58 / 10.17 / 10.17
     - 10.05 / 8.83 / 7.83 / 7.83
   * - VDD_LANE, tt: peak / average / idle with the rail up (mW)
     - 36.15 / 33.75 / 4.73
     - 36.53 / 34.12 / 4.90
     - 33.50 / 30.65 / 0.57
   * - utilization, PD_LANE density
     - 52.84%, 58.00%
     - 52.30%, 56.78%
     - 52.18%, 56.53%
   * - synthesized cells, placed cells
     - 76,295 (patched copy), 95,954
     - 75,278, 90,187
     - 75,051, 89,595
   * - clock gates in the synthesized netlist
     - 567 (released netlist)
     - 569
     - 611
   * - SLVT share of cells
     - 4.63%
     - 5.55%
     - 3.90%
   * - scan chains 3 and 4
     - 2,341, 2,318
     - 2,329, 2,330
     - 2,329, 2,330
   * - coverage: lines, branches
     - 99.74%, 98.82%
     - 99.74%, 98.82%
     - 99.74%, 98.83%
   * - mutants: all, control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - lane rate (workload run)
     - 6.329 bytes per cycle
     - 6.329
     - 6.329

The baseline's IR, SLVT share and power table come from its own runs
(runs/baseline-1.3.rst), and release 1.3's power rows from this run's ``make
power-modes``. VDD with the lanes off is 23.0% below the baseline (target 20%), and the
peak is lower on both rails and in sign-off's peak window. The worst func setup is
lower than release 1.2's because the tree is about 32 ps deeper with the gated
branches, and because the SRAM leaves were resized after the first release run
(runs/clock-gating.rst).

Failures on the way to this run are recorded in runs/baseline-1.3.rst and
runs/clock-gating.rst: the baseline's 53.43% and its missing port buffer, the
revision's first layout at 53.02%, the baseline's isolation failure, and the first
release run of 16c9184, which failed sign-off's clock slew check.
