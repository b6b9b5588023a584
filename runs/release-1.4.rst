=====================
Release 1.4: sign-off
=====================

Release 1.4 prepares the block for metal-only changes and makes the first one. The
base layout holds 52 clusters of spare gates on a 35 um grid over both supplies
(doc/spec.rst, section Spare cells), and the engine-side register block gains REVISION
(0x050) and ECO_CTRL (0x054) (section Revision and ECO control). The RAIL_HOLD change,
metal revision 1, is then made on the base's routed database by eco/rail_hold.tcl with
one spare AND2 and one REVISION tie (runs/eco-rail-hold.rst). The bench gained the banks
case, the probe checks and the register cases (doc/design_review.rst, G1, G2, aa1).

A fresh clone of commit 352b167, with build/ a link to an empty folder, ran ``make
signoff`` on 2026-12-25 from 06:53 to 08:48 UTC (115 minutes 4 seconds of wall time),
and every one of its 40 steps passed. It rebuilt the base to the final DEF that the
change starts from (md5 d497800e), made the change (final DEF md5 8cc039b2), and both
sign-off runs gave SIGNOFF PASS with the release bars applied: the base 29 checks and
the change 30, each with its record check within 2% of runs/signoff.csv. signoff/pending
had no rows. Every figure in both sign-off reports equals that of the earlier runs
below, apart from check times, simulation times and the GDS files' hashes.

Step lines::

  build                passed    178 s  /opt/eda/bin/python3 flow/gds.py build/pnr/7_final.def build/pnr/grep_en
  base-def             passed      1 s  base-def: build/pnr/7_final.def is release 1.4's final DEF (md5 d497800e
  views                passed    472 s  -rw-r--r-- 1 root root 7111 Dec 25 07:02 scan_shift.tt.sdc
  eco                  passed     79 s  /opt/eda/bin/python3 flow/gds.py build/eco/pnr/7_final.def build/eco/pnr
  eco-views            passed    469 s  -rw-r--r-- 1 root root 7111 Dec 25 07:11 scan_shift.tt.sdc
  signoff              passed   2317 s  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, re
  eco-signoff          passed   2299 s  SIGNOFF PASS grep_engine_metal: 30 passed; not applicable: antenna, rebu
  ir                   passed      4 s  ir_results: VSS        7.31 mV  1.04 % (limit 2.4 %) at (133.326, 170.64
  eco-ir               passed      7 s  ir_results: VSS        7.31 mV  1.04 % (limit 2.4 %) at (133.326, 170.64
  views-timing         passed    426 s  timing views: 24 passed, 0 failed
  eco-views-timing     passed    430 s  timing views: 24 passed, 0 failed
  xprop                passed      1 s  xprop-netlist: PASS
  scan                 passed      3 s  scan: PASS
  bist                 passed      5 s  bist: PASS
  utilization          passed      8 s  utilization: PASS
  vt                   passed      6 s  vt share: PASS
  final-floorplan      passed      4 s  check_floorplan: all checks passed
  frozen-floorplan     passed      1 s  frozen-floorplan: PASS, pins, bumps and regions as in release 1.0.1
  views-physical       passed     13 s  views-physical: 7 passed, 0 failed
  isolation            passed     66 s  isolation: PASS
  workload-record      passed      9 s  workload record: up to date
  directed             passed      3 s    DIRECTED FAIL held_end: block 1 byte 196: decoded 43, the model gives 
  backlog              passed     75 s    failed assertion lane_copy_engine._witness_.check_3129 at word_backlog
  counter              passed      5 s    BENCH FAIL many: BLOCKS_FETCHED reads 0 during traffic, the fetch port
  held                 passed     18 s  registers-bad: every faulty copy refused, 1 in all
  base-def-bad         passed      1 s  make[3]: *** [eco/eco.mk:61: check-base-def] Error 1
  eco-bench            passed      6 s    BENCH FAIL register 054 reads 00000001, expected 00000000 (mask ffffff
  lane-trials          passed    164 s  bad_near_128: failed on its bad input (stream), as it must
  eco-scan             passed      4 s  scan: PASS
  eco-xprop            passed      3 s  xprop-netlist: PASS
  views-physical-bad   passed     23 s  bump-map: refused, as it must, with all 4 expected faults
  eco-bist             passed      5 s  bist: PASS
  eco-utilization      passed      9 s  utilization: PASS
  eco-vt               passed      8 s  vt share: PASS
  eco-final-floorplan  passed      4 s  check_floorplan: all checks passed
  eco-views-physical   passed     15 s  views-physical: 7 passed, 0 failed
  eco-frozen-floorplan passed      2 s  frozen-floorplan: PASS, pins, bumps and regions as in release 1.0.1
  eco-supply-bad       passed      7 s  eco: FAIL: all_idle$_SDFF_PP0_ is on VDD, and its always-on net takes no
  eco-isolation        passed     66 s  isolation: PASS
  power                passed   1224 s  power-modes-bad: all four faulty inputs refused
  40 passed, 0 failed

The last lines of the directed, backlog, counter, base-def-bad, eco-bench and
supply-bad steps are those of their bad inputs, which the steps require to fail.

The earlier runs
================

An earlier fresh clone of 1fd45c0 ran ``make signoff`` from 04:31 to 06:44 UTC (133
minutes 2 seconds) and passed all 40 steps with the same DEFs and figures. The commits
after it add bad inputs and records and change no design, layout or sign-off file.
24db60a makes the UPF check refuse a PD_LANE member that neither the UPF nor the flow
names, and drops the spare pattern from the UPF's bad input. 37a8e46 adds ``make
banks-bad`` and ``make registers-bad`` to the held step and a fifth faulty copy to
eco-bench-bad. Before the run of 352b167, the five steps that these commits touch were
run again on the build of 1fd45c0, in its checkout moved to 37a8e46::

  views-physical       passed     30 s  views-physical: 7 passed, 0 failed
  eco-views-physical   passed     53 s  views-physical: 7 passed, 0 failed
  views-physical-bad   passed     57 s  bump-map: refused, as it must, with all 4 expected faults
  held                 passed     36 s  registers-bad: every faulty copy refused, 1 in all
  eco-bench            passed     14 s    BENCH FAIL register 054 reads 00000001, expected 00000000 (mask ffffffff)

A fresh clone of commit 89d3cc1 ran ``make signoff`` from 01:38 to 04:05 UTC (146
minutes 54 seconds) and reached the same DEFs and the same SIGNOFF PASS of both
configurations, but 38 of its 40 steps passed::

  build                passed    236 s  /opt/eda/bin/python3 flow/gds.py build/pnr/7_final.def build/pnr/grep_en
  base-def             passed      1 s  base-def: build/pnr/7_final.def is release 1.4's final DEF (md5 d497800e
  views                passed    618 s  -rw-r--r-- 1 root root 7111 Dec 25 01:49 scan_shift.tt.sdc
  eco                  passed     99 s  /opt/eda/bin/python3 flow/gds.py build/eco/pnr/7_final.def build/eco/pnr
  eco-views            passed    626 s  -rw-r--r-- 1 root root 7111 Dec 25 02:02 scan_shift.tt.sdc
  signoff              passed   3255 s  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, re
  eco-signoff          passed   2860 s  SIGNOFF PASS grep_engine_metal: 30 passed; not applicable: antenna, rebu
  ir                   passed      6 s  ir_results: VSS        7.31 mV  1.04 % (limit 2.4 %) at (133.326, 170.64
  eco-ir               passed      6 s  ir_results: VSS        7.31 mV  1.04 % (limit 2.4 %) at (133.326, 170.64
  views-timing         passed    524 s  timing views: 24 passed, 0 failed
  eco-views-timing     passed    564 s  timing views: 24 passed, 0 failed
  xprop                passed      2 s  xprop-netlist: PASS
  scan                 passed      5 s  scan: PASS
  bist                 passed      7 s  bist: PASS
  utilization          passed     11 s  utilization: PASS
  vt                   passed      9 s  vt share: PASS
  final-floorplan      passed      5 s  check_floorplan: all checks passed
  frozen-floorplan     passed      2 s  frozen-floorplan: PASS, pins, bumps and regions as in release 1.0.1
  views-physical       passed     19 s  views-physical: 7 passed, 0 failed
  lane-trials          failed     11 s  lane trial: FAIL: released: 1 faults
  workload-record      passed     13 s  workload record: up to date
  directed             passed      3 s    DIRECTED FAIL held_end: block 1 byte 196: decoded 43, the model gives 
  isolation            passed    104 s  isolation: PASS
  counter              failed      1 s  counter-proof: FAIL: no proof of the blocks_fetched step (sby ended with
  held                 passed     16 s  probe-bad: all 8 faulty copies refused
  base-def-bad         passed      1 s  make[3]: *** [eco/eco.mk:61: check-base-def] Error 1
  eco-bench            passed      5 s    BENCH FAIL presetn alone with RAIL_HOLD set: rail_req or rail_ack low 
  views-physical-bad   passed     28 s  bump-map: refused, as it must, with all 4 expected faults
  backlog              passed     95 s    failed assertion lane_copy_engine._witness_.check_3129 at word_backlog
  eco-scan             passed      5 s  scan: PASS
  eco-xprop            passed      3 s  xprop-netlist: PASS
  eco-bist             passed      7 s  bist: PASS
  eco-utilization      passed     10 s  utilization: PASS
  eco-vt               passed     12 s  vt share: PASS
  eco-final-floorplan  passed      5 s  check_floorplan: all checks passed
  eco-views-physical   passed     20 s  views-physical: 7 passed, 0 failed
  eco-frozen-floorplan passed      3 s  frozen-floorplan: PASS, pins, bumps and regions as in release 1.0.1
  eco-supply-bad       passed      7 s  eco: FAIL: all_idle$_SDFF_PP0_ is on VDD, and its always-on net takes no
  eco-isolation        passed     72 s  isolation: PASS
  power                passed   1338 s  power-modes-bad: all four faulty inputs refused
  38 passed, 2 failed

The counter and lane-trials steps failed on their own scripts, not on the design. The
counter proof read ``engine_regs`` without the new tie wrapper, and the lane trials
built older RTL with the current file list, which names ``metal_tie.sv``. Commit e3183aa
fixed both. Its fix of the directed cases' file list then made ``directed-bad`` fail in
an empty build folder (make expanded the list before the patched copy existed), which a
CI run of e3183aa's successor showed and 1fd45c0 fixes.

Against release 1.3
===================

.. list-table:: Release 1.3 against release 1.4's base
   :header-rows: 1

   * - Figure
     - Release 1.3 (d556c7a)
     - Release 1.4 base
   * - setup at SS: func / lanes_off / scan_shift (ps)
     - +14.8 / +47.2 / +3,816.6
     - +20.9 / +57.5 / +4,158.2
   * - hold at FF: func / lanes_off (ps)
     - +7.9 / +7.9
     - +0.7 / +2.6
   * - port skew of ``clk`` at SS (limit 50 ps)
     - 19.2 ps
     - 26.9 ps
   * - static drop: VDD / VDD_LANE / VSS
     - 1.08 / 1.02 / 1.05%
     - 1.09 / 0.89 / 1.04%
   * - power over the peak window (sign-off)
     - 46.90 mW
     - 45.46 mW
   * - VDD at tt: peak / average / idle / lanes off (power table)
     - 10.05 / 8.83 / 7.83 / 7.83 mW
     - 9.94 / 8.73 / 7.78 / 7.78 mW
   * - VDD_LANE at tt: peak / average / idle
     - 33.50 / 30.65 / 0.57 mW
     - 32.10 / 29.37 / 0.51 mW
   * - spare cells' leakage at tt: VDD / VDD_LANE
     - none
     - 0.15 / 0.18 uW (1.33 / 1.55 uW at ss)
   * - utilization, PD_LANE density
     - 52.18%, 56.53%
     - 52.33%, 56.61%
   * - synthesized cells, placed cells, standard cell area
     - 75,051, 89,595, 15,908.8 um2
     - 75,359, 89,395, 15,982.1 um2
   * - spare clusters: VDD / PD_LANE (cells)
     - none
     - 24 / 28 (264 / 308)
   * - SLVT share of cells
     - 3.90%
     - 2.50%
   * - scan chains (flops)
     - 6,346 x 3, 2,329, 2,330, 88
     - 6,346 x 3, 2,334, 2,334, 88
   * - coverage of lines / branches
     - 99.74% / 98.83%
     - 99.74% / 98.84%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - lane rate (bytes per cycle)
     - 6.329
     - 6.329

The base against the change is given in runs/eco-rail-hold.rst: the two layouts have
the same timing, power, drop and area, and the change adds, removes, resizes and moves
no cell and reroutes five nets.

The worst hold slack fell from +7.9 to +0.7 ps at FF. The path runs from the port
``scan_in[4]`` through its port buffer to the first flop of chain 4 (``u_pt.pt_out[268]``)
under the port's input budget, in func and scan_shift alike. It is met, but with little
margin, and an integrator who times the port with a smaller input delay than the
hand-off SDC gives would see it first. The new layout moved it; no flow setting was
changed for it. Standard cell area grew by 73.3 um2, of which the 52 clusters are
37.9 um2 and the rest is the registers (about 10 um2 by the plan's estimate) and the
new layout; utilization rose by 0.15 point, against the plan's estimate of about 0.1.

The mutant draws on the changed RTL were run before the RTL landed on the bench that
goes with it: 26 of 30 and 20 of 20, with the four survivors that doc/spec.rst (section
Mutants that no legal stimulus shows) explains, on the base and on the patched copy
alike. No mutant of the new registers was drawn; the bench's register cases and
``make eco-bench-bad`` cover them.
