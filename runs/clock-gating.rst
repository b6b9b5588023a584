===========================================
Load enables of the always-on units: runs
===========================================

The revision gives ``din_stage``'s input and output slices and the probe unit's
``trigram`` and ``read_and`` load enables (doc/spec.rst, section Clock gating of the
always-on units). This record holds the runs on the changed RTL before and after
layout.

Bench, coverage and mutants on the changed RTL
==============================================

``signoff run signoff/grep_engine.toml --only lock,design,bench,coverage,mutants`` on
the changed RTL, before it was committed, passed all five checks in 7 minutes 59
seconds. The bench's file list is the released one, without the load and hold
checkers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (patched copy)
     - Changed RTL
   * - bench runs
     - 11 of 11
     - 11 of 11, workload rate 6.329 bytes per cycle
   * - lines, branches
     - 99.74%, 98.82%
     - 99.74%, 98.83%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20

The draw on the changed RTL took two mutants from ``din_stage`` (lines 192 and 229,
``in_last`` and the ``fetch_end`` condition) and one from the probe unit
(``bank_addr[28]``), all caught, and none from the new enables or the held registers.
The four survivors are release 1.2's: ``word_reach[0]`` inverted in lane 2's copy
engine, ``response_bytes[2]`` stuck at 0 in lane 1's input buffer, ``u_seq.iso_q``
inverted, and the test enable of lane 1's clock gate inverted. Control mutant 108 (a
constant in mbist's reset branch) was set aside by sign-off's rule and redrawn.

``make held-registers`` ran all eleven bench runs with the two checkers bound and
passed, and ``make held-bad`` saw the checkers refuse all five faulty copies (each
slice of ``din_stage`` loading in every cycle, ``lane_beat_bytes`` alone, and each
probe register), every one on the basic run:

::

  BENCH FAIL held register lane_beat_bytes changed without a load (at 112.500 ns)
  BENCH FAIL held register in_data changed without a load (at 4.500 ns)
  BENCH FAIL held register sum_beat_data changed without a load (at 112.500 ns)
  BENCH FAIL probe read_and changed from fef7f7eefff7efef to 4005150ace96aa01 with stage2_read low (at 9877.500 ns)
  BENCH FAIL probe trigram changed from xxxxxx to 000000 with walk_read low (at 4.500 ns)

On the baseline's RTL ``make held-registers`` fails on its first run, with ``in_data``
changed without a load at 4.5 ns.

Writing the checkers showed two gaps of the bench: in none of the eleven runs does a
probe read meet a block that exactly one bank prunes, so an AND that leaves out one bank
passes the whole bench, and three runs (offsets, bist_fault, many) never load
``trigram`` or ``read_and``. A summary beat in the cycle of a probe read drops that
read (``stage1_read`` requires ``sum_beat_valid`` low), which no bench run reaches.
These predate the revision and are listed as open.

Layout and sign-off
===================

The revision was laid out on the frozen floorplan at commit c24ab8f, with the
baseline's flow and the rule of that commit, which keeps the drivers of isolation
enables out of PD_LANE (runs/baseline-1.3.rst). The first layout of the revision, with the
scan order by location alone, reached 53.02%: its 42 new gates put more flops of
different gates next to each other in the chains, whose shift links took 764 hold
buffers at the top and 6,956 in the lanes. That led to the scan order by clock gate
(commit bb6b8e3), with which the baseline was laid out again. Two other tries on that
first layout did not help: ``repair_timing -recover_power`` took 0.7% of area but was
taken back each time for the slack it cost, and ``set_opt_config -spend_slack 1`` gave
53.37%.

``signoff run --record --only bench,size,placement,routing,slack,constrained,exceptions,power``
on c24ab8f passed all eight checks and wrote runs/signoff.csv. After the clock ECO below,
``signoff run --record --only bench,size,placement,routing,slack,power`` passed all six
and wrote the rows again (commit d556c7a).

.. list-table:: Baseline (bb6b8e3) against the revision (c24ab8f)
   :header-rows: 1

   * - Figure
     - Baseline
     - Revision
   * - setup at SS: func / lanes_off / scan_shift (ps)
     - +25.7 / +31.4 / +3,714.3
     - +14.8 / +47.2 / +3,816.6 (+23.2 before the clock ECO)
   * - hold at FF: func / lanes_off / scan_shift (ps)
     - +9.7 / +9.7 / +9.7
     - +7.9 / +7.9 / +7.9
   * - synthesized cells, clock gates in the netlist
     - 75,278, 569
     - 75,051, 611
   * - placed cells, standard cell area
     - 90,187, 15,964.8 um2
     - 89,595, 15,908.6 um2
   * - utilization, PD_LANE density
     - 52.30%, 56.78%
     - 52.18%, 56.53%
   * - clock tree latency at CTS (ss)
     - 375 to 392 ps
     - 407 to 428 ps
   * - sign-off's power over the peak window (clock network)
     - 51.43 mW (9.68)
     - 46.90 mW (10.02)

The new gates replace leaf buffers: the top gained 11.0 um2 of gates and 22.1 um2 of
clock buffers and lost 26.0 um2 of repair buffers, and the lanes' repair came out 59.8
um2 smaller. The tree is about 32 ps deeper, since the gated branches add a gate to
their path and the rest of the tree is balanced to them.

Power
=====

``make power-modes`` on both layouts, at tt on the locked bench:

.. list-table:: Power by case and rail in mW
   :header-rows: 1

   * - Case
     - Rail
     - Baseline
     - Revision
     - Change
   * - peak
     - VDD
     - 11.53
     - 10.05
     - -12.8%
   * - peak
     - VDD_LANE
     - 36.53
     - 33.50
     - -8.3%
   * - average
     - VDD
     - 10.58
     - 8.83
     - -16.5%
   * - average
     - VDD_LANE
     - 34.12
     - 30.65
     - -10.2%
   * - idle, lanes on
     - VDD
     - 10.17
     - 7.83
     - -23.0%
   * - idle, lanes on
     - VDD_LANE
     - 4.90
     - 0.57
     - -88.4%
   * - lanes off
     - VDD
     - 10.17
     - 7.83
     - -23.0%

VDD with the lanes off is 23.0% below the baseline, against the target of 20%, and the
peak falls on both rails, as does sign-off's peak-window power. The lanes gain too,
without a change to their RTL: their input buffers no longer see the beat bus switch,
which at idle with the rail up takes VDD_LANE from 4.90 to 0.57 mW.

``make power-units`` on both layouts credits the change by part (VDD, mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Lanes off, baseline
     - Lanes off, revision
     - Peak, baseline
     - Peak, revision
   * - input slice, its flops and the clock cells that serve only them
     - 0.66
     - 0.11
     - 0.63
     - 0.32
   * - output slice, likewise
     - 0.65
     - 0.01
     - 0.62
     - 0.24
   * - clock cells shared only by the two slices
     - 0.20
     - 0.09
     - 0.20
     - 0.09
   * - rest of ``din_stage`` (beat bus, buffers, logic behind the slices)
     - 1.72
     - 0.63
     - 1.59
     - 0.79
   * - probe's ``trigram`` and ``read_and`` with their clock cells
     - 0.12
     - 0.01
     - 0.13
     - 0.01
   * - rest of the probe unit
     - 0.22
     - 0.17
     - 0.35
     - 0.32
   * - changed units together
     - 3.57
     - 1.02
     - 3.52
     - 1.77
   * - clock trunk shared by units
     - 0.93
     - 1.04
     - 0.93
     - 1.04
   * - pass-through stages
     - 3.36
     - 3.33
     - 3.37
     - 3.34
   * - merger, scheduler, register block, BIST and the rest
     - 1.26
     - 1.39
     - 1.31
     - 1.49
   * - SRAMs and leakage
     - 1.05
     - 1.05
     - 2.27
     - 2.27
   * - total
     - 10.17
     - 7.83
     - 11.40
     - 9.91

The enables take 2.55 mW off the changed units with the lanes off, against 2.62 mW
estimated on the baseline (runs/power-idle.rst). The rest of the layout adds 0.21 mW,
0.11 mW of it in the deeper clock trunk, so the net change is 2.34 mW. At idle the input
slice's flops still draw 79 uW, since their D pins see the port's data, and the clock
cells that serve only that slice 28 uW.

First release run and the clock ECO
===================================

``make signoff`` on a clean checkout of 16c9184 rebuilt the layout to the same final
DEF (md5 ade3a8d4) and passed every own step it reached, but sign-off failed one check:

::

  FAIL  clocks       22 of 24 items passed, 2653 s
        fail slew/func/TT: 74.458 ps (at most 60), g_lane[2].u_lane/u_copy_engine.window[79][3]$_DFFE_PP_/CLK; 8 of 23789 pins over
  SIGNOFF FAIL grep_engine (not signed off): 28 passed; failed: clocks

The eight flops share a BUFx4 leaf with lane 2's history SRAM. cts.tcl hangs each
SRAM's clock pin on the nearest leaf once the tree is built, and the builder had sized
that leaf for its flops alone. Neither the baseline nor the earlier layouts had an SRAM
on a weak leaf. A scripted stage on the routed design (flow/clock_eco.tcl, commit
a39692c) now gives every leaf at an SRAM's clock pin a BUFx12f, places it again with
every other cell locked and routes its nets again. It resized that one buffer. The run
was stopped in its power step once the cause was found, and its IR and view-timing steps
had not run, since they need sign-off to pass.

The resized leaf brings the SRAM's clock about 9 ps earlier, and the worst func setup at
SS went from +23.2 to +14.8 ps. Hold, power and area did not move beyond their last
digit (sign-off's peak-window power 46.90 mW, 15,908.8 um2).
