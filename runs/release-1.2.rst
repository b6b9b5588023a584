=====================
Release 1.2: sign-off
=====================

Release 1.2 is commit fbf5d89. It is release 1.1 with the read-only register
BLOCKS_FETCHED at 0x04C, added as a functional ECO on release 1.1's routed database
(runs/eco-blocks-fetched.rst). The ECO lives in eco/: patches of the RTL, bench and
model applied to a copy of the sources, and eco/blocks_fetched.tcl on the layout. A
fresh clone of that commit, with build/ a link to an empty folder, ran ``make signoff``.
It rebuilt release 1.1's final layout, checked that its DEF is release 1.1's, and signed
it off with ``signoff run signoff/grep_engine.toml --release``. Beside that run it
applied the ECO and wrote the hand-off views from the ECO's database, then signed the
ECO off with ``signoff run signoff/grep_engine_eco.toml --release``, wrote the IR
results, checked the nine hand-off SDC files and the three Liberty views against the
ECO's sign-off, and ran the project's own checks, those on netlists and layouts on the
ECO's. Every step passed, and the whole command took 109 minutes 38 seconds of wall time
on 2026-12-24 (08:31 to 10:21 UTC). signoff/pending had no rows.

Step lines::

  build                passed    159 s
  base-def             passed      0 s  base-def: build/pnr/7_final.def is release 1.1's final DEF (md5 ed99f1dcc042517b86e00145c996b63d)
  eco                  passed     65 s
  views                passed    453 s
  signoff              passed   2195 s  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  eco-signoff          passed   2380 s  SIGNOFF PASS grep_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ir                   passed      7 s  ir_results: VSS        6.96 mV  0.99 % (limit 2.4 %) at (113.886, 181.980) g_lane[0].u_lane/clkbuf_l
  views-timing         passed    470 s  timing views: 24 passed, 0 failed
  eco-xprop            passed      3 s  xprop-netlist: PASS
  eco-scan             passed      4 s  scan: PASS
  eco-bist             passed      5 s  bist: PASS
  eco-utilization      passed      8 s  utilization: PASS
  eco-vt               passed      9 s  vt share: PASS
  eco-final-floorplan  passed      4 s  check_floorplan: all checks passed
  eco-views-physical   passed     14 s  views-physical: 7 passed, 0 failed
  eco-frozen-floorplan passed      2 s  frozen-floorplan: PASS, pins, bumps and regions as in release 1.0.1
  eco-isolation        passed     65 s  isolation: PASS
  workload-record      passed      8 s  workload record: up to date
  directed             passed      2 s    DIRECTED FAIL held_end: block 1 byte 196: decoded 43, the model gives 30 (at 1068.500 ns)
  backlog              passed     81 s    failed assertion lane_copy_engine._witness_.check_3129 at word_backlog.sv:20.7-20.43 step 14
  lane-trials          passed    163 s  bad_near_128: failed on its bad input (stream), as it must
  eco-power            passed   1349 s  power-modes-bad: all three faulty inputs refused
  22 passed, 0 failed

The last lines of the directed and backlog steps are those of their bad inputs, which
the steps require to fail. Both sign-off reports gave verdict PASS with the release
bars applied, and each record check found its 18 main figures within 2% of
runs/signoff.csv. The ECO's frozen check kept ports, pins, pin order, outline, placement
and the clock tree but for the 24 new flops (cells added 171, moved 0, removed 0,
resized 0, nets rerouted 275). Its equivalence check proved the ECO's netlist equal to
the resynthesized patched RTL. The base's final DEF has md5 ed99f1dc, as in release 1.1,
and the ECO's final DEF 513a463c, as on the development build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 run
     - Release 1.2 run
   * - lane rate (bench, workload run)
     - 6.329 bytes per cycle
     - 6.329 bytes per cycle
   * - setup slack at SS: func / lanes_off / scan_shift
     - +35.3 / +47.8 / +3,786 ps
     - +35.3 / +47.6 / +3,786 ps
   * - hold slack at FF: func and scan_shift / lanes_off
     - +6.8 / +7.8 ps
     - +6.1 / +7.8 ps
   * - port skew of ``clk`` at SS
     - 24.3 ps
     - 24.3 ps (limit 50 ps)
   * - IR drop VDD / VDD_LANE / VSS (limit 2.4%)
     - 1.66 / 0.91 / 0.99%
     - 1.66 / 0.91 / 0.99%
   * - power over the peak window (sign-off)
     - 50.6 mW
     - 50.6 mW (50.61)
   * - cells of the final netlist placed, standard cell area
     - 95,783, 16,212.5 um2
     - 95,954, 16,237.7 um2
   * - utilization, PD_LANE density
     - 52.79%, 58.00%
     - 52.84%, 58.00%
   * - SLVT share of cells
     - 4.64%
     - 4.63%
   * - scan chains
     - lanes 6,346 each, 2,317, 2,318, 88
     - lanes 6,346 each, 2,341, 2,318, 88
   * - hand-off SDC and Liberty views against sign-off
     - 24 comparisons, views within 0.37 ps
     - 24 comparisons, views within 0.37 ps (hit_tdata[0] at ss)
   * - power at tt, peak, VDD / VDD_LANE (make power-modes)
     - 11.07 / 36.15 mW
     - 11.11 / 36.15 mW
   * - VDD_LANE idle with the rail up, at tt
     - 4.71 mW
     - 4.73 mW
   * - mutants caught (all / control)
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20 on the patched copy
   * - synthesized cells
     - 75,093
     - 76,295 (the patched copy synthesized again)

The worst hold path is still a ``din_tdata`` input into its register. It lost 0.7 ps
because clock leaf 69 took the strobe flop as a sink. The four mutants that survive on
the patched copy are release 1.1's (doc/spec.rst, section Mutants that no legal
stimulus shows), and the draw holds no mutant of the new logic.

The hand-off files were written by ``make eco-views`` into build/eco/handoff/, with the
same names and about the same sizes as release 1.1's (runs/release-1.1.rst): the GDS
158 MB, the netlists 20 and 24 MB, each SPEF 189 MB, the Liberty views 2.9 to 3.0 MB.
The pin map and bump map equal release 1.0.1's, which the frozen-floorplan step checked.

Not part of ``make signoff`` and not run in this release run: ``make eco-bench-bad``,
``make eco-counter-proof`` and its bad input, ``make eco-clock-rule-bad``, ``make
check-base-def-bad``, ``make check-views-timing-bad``, ``make check-bad``, ``make
check-frozen-floorplan-bad`` and ``make check-lane-density-bad``. The first five were
seen to refuse their bad inputs, or to pass, during the ECO's development on 2026-12-24
(runs/eco-bench.rst, runs/eco-blocks-fetched.rst). The release 1.1 views of
build/handoff/ were not built, since release 1.2 hands off the ECO's.
