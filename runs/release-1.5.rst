=====================
Release 1.5: sign-off
=====================

Release 1.5 is a new layout on the frozen floorplan, built from RTL that holds
RAIL_HOLD and reads REVISION 1, with five repairs of release 1.4's RTL (doc/
design_review.rst, BB1, BB2, bb1 to bb3). Release 1.4's RAIL_HOLD was a metal change on
its base. eco/rtl.patch and eco/tb.patch were applied to the sources (a0777ad), and
``make signoff`` now builds and signs off one design (3c99cf2).

The repairs, each with a bench test that fails on release 1.4's RTL:

- apb_bridge: an access phase open when the bridge first sees the core reset ends with
  ``pslverr`` in IDLE and WAIT_LOW as in REQUEST, so a write chained behind the previous
  one no longer acts after the reset (resets run, chained writes with ``rst_n`` from
  8.5 ns before to 8.5 ns after the second's setup phase).
- lane_power_seq: a core reset holds a raised, unanswered ``rail_req`` until
  ``rail_ack`` rises and then withdraws it, lanes clamped and in reset, so the manager
  never owes an edge (power run, a manager that answers each edge in turn 1,500 to
  5,000 cycles late). Both resets together still drop it, through a new two-flop
  synchronizer of ``presetn`` on ``clk``, which gives the request a known value from
  power-on.
- block_scheduler and din_stage: requests enter the outstanding record at their
  handshake, and not while a flush waits behind them in the skid entry (malformed run,
  strays with the tag of a waiting request; abort run, ABORT behind a waiting
  request). A lane's first chunk request waits for every older one still unsent, so
  first chunk requests leave in survivor order (checked in every run; many run, 64
  two-chunk blocks with latency 1 to 80).
- probe_unit: ``survivors`` is loaded from the accumulator at ``probe_done``, and
  SURVIVORS and SURVIVORS_HI read it (banks run, 24 dense columns read back to back).

On release 1.4's RTL with the RAIL_HOLD patch, the new tests stop as follows (the
simulator, ``LANES`` = 3; the same checks fail with ``LANES`` = 4 and 5 in scratch
copies)::

  malformed  BENCH FAIL lane 0 starts block 26 of column 2560 before its previous block has ended
  resets     BENCH FAIL rst_n 0.0 ns into the setup phase of a write of 1234 to 010 behind another write:
             the write ended without pslverr 70 ns after the release, pslverr expected
  power      BENCH FAIL rail_req went 0 while rail_ack was 0
  many       BENCH FAIL first chunk request of block 25 column 768 after that of block 26 column 768,
             ascending survivor order expected
  banks      BENCH FAIL SURVIVORS_HI reads ffffffff while the probes of columns 1024 to 1024 may have
             ended, expected one of: 80404080 00000000

``make repairs-bad`` keeps seven copies of the repaired RTL that each put one fault
back, and the release run's held step saw the bench refuse all seven at their expected
lines. The copy without the WAIT_LOW cut passed the chained-write sweep while it began
at the setup phase, and the Verilator run left that branch uncovered. The sweep
therefore starts 8.5 ns earlier (258a854).

The release run
===============

A fresh clone of commit dcd16af, with build/ a link to an empty folder, ran ``make
signoff`` on 2026-12-25 from 20:21 to 21:45 UTC (84 minutes 40 seconds). Every one of
its 22 steps passed. The layout's final DEF has md5 329e71bc, the same as the record run
on 258a854 that wrote runs/signoff.csv, and sign-off gave SIGNOFF PASS with the release
bars applied (29 checks, the record check 18 of 18 within 2%). signoff/pending had no
rows. Nothing else ran beside it except a sign-off power check of release 1.4's base
in another clone, for the comparison below.

Step lines::

  build                passed    244 s  /opt/eda/bin/python3 flow/gds.py build/pnr/7_final.def build/pnr/grep_engine.gds > build/pnr/logs/gd
  views                passed    706 s  -rw-r--r-- 1 root root 7198 Dec 25 20:33 scan_shift.tt.sdc
  signoff              passed   2687 s  SIGNOFF PASS grep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ir                   passed      7 s  ir_results: VSS        7.51 mV  1.07 % (limit 2.4 %) at (155.034, 129.600) g_lane[0].u_lane/clkbuf_l
  views-timing         passed    592 s  timing views: 24 passed, 0 failed
  xprop                passed      2 s  xprop-netlist: PASS
  scan                 passed      5 s  scan: PASS
  bist                 passed      7 s  bist: PASS
  utilization          passed     13 s  utilization: PASS
  vt                   passed     12 s  vt share: PASS
  final-floorplan      passed      6 s  check_floorplan: all checks passed
  frozen-floorplan     passed      2 s  frozen-floorplan: PASS, pins, bumps and regions as in release 1.0.1
  views-physical       passed     26 s  views-physical: 7 passed, 0 failed
  isolation            passed    102 s  isolation: PASS
  workload-record      passed     17 s  workload record: up to date
  directed             passed      3 s    DIRECTED FAIL held_end: block 1 byte 196: decoded 43, the model gives 30 (at 1068.500 ns)
  backlog              passed    125 s    failed assertion lane_copy_engine._witness_.check_3129 at word_backlog.sv:20.7-20.43 step 14
  counter              passed      6 s    BENCH FAIL many: BLOCKS_FETCHED reads 0 during traffic, the fetch port went from 512 to 512 during
  lane-trials          passed    241 s  bad_near_128: failed on its bad input (stream), as it must
  held                 passed     37 s  repairs-bad: every faulty copy refused, 7 in all
  views-physical-bad   passed     27 s  bump-map: refused, as it must, with all 4 expected faults
  power                passed   1522 s  power-modes-bad: all four faulty inputs refused
  22 passed, 0 failed

The last lines of the directed, backlog and counter steps are those of their bad
inputs, which the steps require to fail.

Sign-off's notes that are new: the rtl check proves 23,868 of 23,887 registers' next
states equal to the RTL, and the other 19 (``u_din.fetch_end`` among them) rest on 64
random runs of 20,000 cycles with no difference. The equivalence check with the
synthesized netlist proves all 23,888.

Against release 1.4
===================

.. list-table:: Release 1.4's base against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.4 base (352b167)
     - Release 1.5 (dcd16af)
   * - setup at SS: func / lanes_off / scan_shift (ps)
     - +20.9 / +57.5 / +4,158.2
     - +30.7 / +75.2 / +4,247.2
   * - hold at FF: func / lanes_off / scan_shift (ps)
     - +0.7 / +2.6 / +0.7
     - +9.8 / +9.9 / +6.8
   * - port skew of ``clk`` at SS (limit 50 ps)
     - 26.9 ps
     - 20.9 ps
   * - static drop: VDD / VDD_LANE / VSS
     - 1.09 / 0.89 / 1.04%
     - 1.06 / 1.01 / 1.07%
   * - power over the peak window (sign-off)
     - 45.46 mW
     - 47.20 mW
   * - VDD at tt: peak / average / idle / lanes off (power table)
     - 9.94 / 8.73 / 7.78 / 7.78 mW
     - 9.76 / 8.55 / 7.62 / 7.62 mW
   * - VDD_LANE at tt: peak / average / idle
     - 32.10 / 29.37 / 0.51 mW
     - 34.09 / 31.19 / 0.53 mW
   * - utilization, PD_LANE density
     - 52.33%, 56.61%
     - 52.48%, 56.91%
   * - synthesized cells, standard cell area
     - 75,359, 15,982.1 um2
     - 75,675, 16,055.8 um2
   * - clock gates in the synthesized netlist
     - 612
     - 616
   * - SLVT share of cells
     - 2.50%
     - 2.75%
   * - scan chains (flops)
     - 6,346 x 3, 2,334, 2,334, 88
     - 6,346 x 3, 2,373, 2,373, 89
   * - coverage of lines / branches
     - 99.74% / 98.84%
     - 99.75% / 99.10%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - lane rate (bytes per cycle)
     - 6.329
     - 6.329

Synthesis adds 316 cells, 64 flops of them in ``survivors`` behind four new clock gates,
the rest in the bridge, the sequencer and the scheduler's first-request sets. The four
drawn mutants that survive are of the same four kinds as before (doc/spec.rst, section
Mutants that no legal stimulus shows). Drawn mutants fell on the new scheduler term and
on the sequencer's reset, and the bench caught them.

Sign-off's power rose by 1.74 mW (3.8%). A sign-off power check of release 1.4's base,
rebuilt in a checkout of 352b167 (final DEF d497800e, 45.459 mW), was compared with this
run instance by instance. Lane 0 draws 1.81 mW more, of which 1.55 mW is its clock
buffers (BUFx12 and BUFx4 in its tree), and lanes 1 and 2 and the pass-through draw
0.1 mW less each. The repaired units change by 0.02 mW together (``u_sched`` +0.017,
``u_seq`` +0.003, ``u_probe`` +0.001 mW). The rise is the tree builder's sizing on the
new netlist, not the repairs, and nothing was done to take it back. Every rail stays
below the baseline's (VDD peak 11.53 mW, VDD_LANE 36.53 mW, sign-off 51.43 mW).

Not run for this release: a layout with ``LANES`` = 4 or 5, whose RTL the bench ran in
scratch copies only; the timing paths record (``make timing-paths``).
