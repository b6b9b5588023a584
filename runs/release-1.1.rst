=====================
Release 1.1: sign-off
=====================

Release 1.1 is commit ecc453d. It carries the lane rate revision: two skid registers in
front of the lane's command queue, a prefetch walk that takes its next far match in the
cycle of the last word of the one before, and history writes that wait for six completed
words instead of four (runs/lane-rate.rst, runs/lane-trials.rst). The outline, PD_LANE's
box, the signal pins and the bump grid are those of release 1.0.1, now fixed data of the
layout scripts. A fresh clone of that commit, with build/ a link to an empty folder, ran
``make signoff``. It built every level to GDS and the hand-off views, ran ``signoff run
signoff/grep_engine.toml --release``, wrote the IR results, checked the nine hand-off
SDC files and the three Liberty views, and ran the project's own checks. Every step
passed, and the whole command took 97 minutes 20 seconds of wall time on 2026-12-24
(03:54 to 05:32 UTC), 47 minutes of it in sign-off. signoff/pending had no rows. A CI
run (.ci/run on another fresh clone of the same commit, with HOME empty) passed 14 of 14
steps in 9 minutes 4 seconds beside the build and views steps.

Step lines::

  build                passed    214 s
  views                passed    596 s  -rw-r--r-- 1 root root 7106 Dec 24 04:05 scan_shift.tt.sdc
  signoff              passed   2791 s  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ir                   passed      6 s  ir_results: VSS        6.95 mV  0.99 % (limit 2.4 %) at (113.886, 181.980) g_lane[0].u_lane/clkbuf_l
  views-timing         passed    639 s  timing views: 24 passed, 0 failed
  xprop                passed      2 s  xprop-netlist: PASS
  scan                 passed      4 s  scan: PASS
  bist                 passed      5 s  bist: PASS
  utilization          passed      8 s  utilization: PASS
  final-floorplan      passed      4 s  check_floorplan: all checks passed
  vt                   passed      9 s  vt share: PASS
  views-physical       passed     18 s  views-physical: 7 passed, 0 failed
  isolation            passed     78 s  isolation: PASS
  workload-record      passed     10 s  workload record: up to date
  frozen-floorplan     passed      1 s  frozen-floorplan: PASS, pins, bumps and regions as in release 1.0.1
  directed             passed      3 s    DIRECTED FAIL held_end: block 1 byte 196: decoded 43, the model gives 30 (at 1068.500 ns)
  backlog              passed     92 s    failed assertion lane_copy_engine._witness_.check_3129 at word_backlog.sv:20.7-20.43 step 14
  lane-trials          passed    195 s  bad_near_128: failed on its bad input (stream), as it must
  power                passed   1575 s  power-modes-bad: all three faulty inputs refused
  19 passed, 0 failed

The last lines of the directed and backlog steps are those of their bad inputs, which
the steps require to fail: the directed cases on a walk that passes a block end, and
the backlog proof of a bound of five. The sign-off report gave verdict PASS with the
release bars applied, and its record check found all 18 main figures within 2% of
runs/signoff.csv, which the recording run of 04f19b0 wrote on a layout with the same
final DEF. The final DEF's md5 begins ed99f1dc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 run
     - Release 1.1 run
   * - lane rate (bench, workload run)
     - 6.099 bytes per cycle, margin 1.6%
     - 6.329 bytes per cycle, margin 5.5%
   * - setup slack at SS: func / lanes_off / scan_shift
     - +22.4 / +56.5 / +3,772 ps
     - +35.3 / +47.8 / +3,786 ps
   * - hold slack at FF: func and scan_shift / lanes_off
     - +7.6 / +7.6 ps
     - +6.8 / +7.8 ps
   * - port skew of ``clk`` at SS, func
     - 11.1 ps
     - 24.2 ps (limit 50 ps)
   * - IR drop VDD / VDD_LANE / VSS (limit 2.4%)
     - 1.68 / 1.06 / 1.14%
     - 1.66 / 0.91 / 0.99%
   * - power over the peak window (sign-off)
     - 52.2 mW
     - 50.6 mW
   * - synthesized cells
     - 74,636
     - 75,093
   * - utilization, PD_LANE density
     - 52.59%, 57.33%
     - 52.79%, 58.00%
   * - SLVT share of cells
     - 3.80%
     - 4.64%
   * - lane scan chains
     - 6,204 flops each
     - 6,346 flops each
   * - hand-off SDC, nine files against sign-off
     - worst slack within 0.01 ps, port paths within 0.05 ps
     - worst slack within 0.01 ps, 103 port paths within 0.05 ps
   * - Liberty views against the flat design
     - within 0.52 ps
     - within 0.37 ps (hit_tdata[0] at ss)
   * - power at tt, peak, VDD / VDD_LANE (make power-modes)
     - 11.95 / 36.95 mW
     - 11.07 / 36.15 mW
   * - VDD_LANE idle with the rail up, at tt (leakage at ss / tt / ff)
     - 4.85 mW (1.50 / 0.52 / 0.46 mW)
     - 4.71 mW (1.55 / 0.53 / 0.47 mW)
   * - coverage: lines / branches; mutants caught
     - 99.7% / 99.2%; 26 of 30, 20 of 20
     - 99.7% / 98.8%; 26 of 30, 20 of 20
   * - die area
     - 51,760 um2
     - 51,760 um2

Peak power fell by 3% although the lanes decode faster (section Peak power). The four
drawn mutants that survive are the same as in release 1.0.1 (doc/spec.rst, section
Mutants that no legal stimulus shows). The worst paths are in runs/paths-release-1.1.rst.

Hand-off files written by the run's ``make views`` into build/handoff/:

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - grep_engine.gds
     - 158 MB
   * - grep_engine.v, grep_engine_pg.v
     - 20 MB, 24 MB
   * - grep_engine.lef
     - 164 KB
   * - grep_engine_ss.lib, grep_engine_tt.lib, grep_engine_ff.lib
     - 2.9 MB, 3.0 MB, 2.9 MB
   * - grep_engine.ss.spef, grep_engine.ff.spef
     - 189 MB each
   * - sdc/MODE.CORNER.sdc, nine files
     - 6.8 to 7.2 KB each
   * - grep_engine.upf, pin_map.csv, bump_map.csv
     - 2.2 KB, 45 KB, 0.6 KB
   * - ir/ (three drop maps and ir_results.csv)
     - 124 KB

The pin map and bump map equal release 1.0.1's, which the frozen-floorplan step
checked. Not part of ``make signoff`` and not run for this release:
``make check-views-timing-bad``, the bad-input runs of the netlist checks (``make
check-bad``), ``make check-frozen-floorplan-bad`` and ``make check-lane-density-bad``,
which were seen to refuse their bad inputs during development on 2026-12-24.

Peak power
==========

The drop lies in the layout of release 1.1, mostly in its clock network, and not in the
power window or in less activity. The peak window of the workload run is 4,550 ns long
in the release 1.0.1 run (5,587 to 10,137 ns) and 4,539 ns in the release 1.1 run (5,587
to 10,126 ns). Sign-off's energy over it fell from 237.6 to 229.5 nJ (3.4%), so the
shorter window alone would have raised the power by 0.24%. Summed by rail from each
run's per-instance power report of sign-off, with PD_LANE taken from the group in its
final DEF, VDD fell from 11.87 to 10.98 mW and VDD_LANE from 36.94 to 36.18 mW, beside
the 3.41 mW that sign-off adds for the macros in both runs. Over the window the toggle
rate of the lanes' cell pins other than clock pins in sign-off's activity rose by 4.1%
with the lane rate, and that of the units on VDD changed by 0.1%, so activity alone
would have raised VDD_LANE's share. Sign-off's clock power fell from 11.22 to 9.79 mW,
which is 1.43 of the 1.66 mW. The clock buffers fell from 10.01 to 9.00 mW, and the
lanes' clock gate cells from 1,152 of 1.07 mW to 990 of 0.65 mW (synthesis gave 621
gates in release 1.0.1 and 567 in release 1.1). Repair buffers on VDD fell from 1.31 to
1.00 mW, while the 426 added lane flops (18,612 to 19,038) took 0.27 mW more. The routed
wire fell by 4.1%, from 937,731 to 899,394 um, and its capacitance from 152.4 to 145.6
pF. The power table of each release run (``make power-modes``, tt) shows that the VDD
part does not depend on the workload, since VDD falls by 0.88 mW at peak and by 0.89 mW
both idle with the rail up and with the lanes off. The first release run of the revision
(a796279), whose synthesized netlist equals the release run's, gave 50.88 mW on its own
layout, so two layouts of one netlist differ by 0.32 mW. The split by rail and cell kind
was made for this record from the reports that the runs left, and no run was repeated.
Why the clock tree came out smaller on the new netlist was not examined.

Earlier runs
============

The first release run of the revision, on a fresh clone of a796279, passed 14 of 19
steps. Sign-off passed every check but its record, which found four figures moved by
the revision (the rate 6.329 against 6.099, power 50.88 against 52.22 mW, wire length,
and the endpoints under exceptions), since runs/signoff.csv still held release 1.0.1's
figures. The views-physical step found the clock gates of lanes 1 and 2 outside
PD_LANE::

  upf: g_lane[1].u_lane_cg.u_icg is under a PD_LANE element of the UPF but not in the group
  upf: g_lane[2].u_lane_cg.u_icg is under a PD_LANE element of the UPF but not in the group

The flow let a cell join PD_LANE only from inside the region, and on the new netlist
placement left those two gates just south of it, so they stayed on VDD. A lane clock
gate left outside now joins the domain and is moved just inside the region before
legalization (aa723d9). The released RTL still rebuilds to release 1.0.1's final DEF
with that change, since its gates were inside already. The directed step failed
because its bad patch was written against the walk before the revision and no longer
applied (fixed in bb31c94), and the IR and views-timing steps were not run after the
sign-off failure.

``signoff run --record`` on the development build of 04f19b0, whose final DEF equals
the release run's, then gave SIGNOFF PASS on 28 checks and wrote runs/signoff.csv
(ecc453d). It took 43 minutes.
