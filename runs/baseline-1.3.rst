====================================
Release 1.3 baseline: the folded RTL
====================================

The baseline of the always-on power revision is the folded RTL alone (BLOCKS_FETCHED as
ordinary RTL, commit 9ced8b3), synthesized and laid out on the frozen floorplan of
release 1.0.1. Its utilization, timing and power are what the load enables are measured
against. It took three layouts to reach it.

First layout: 53.43%
====================

Synthesis of the folded RTL gave 76,306 cells (22,504.3 um2 with the macros) against
release 1.1's 75,104 (22,320.1 um2). No lane file had changed, yet the lane module came
out 60.1 um2 larger in logic (1,624.3 against 1,564.2 um2, 3.8%), 180 um2 over the three
lanes: synthesis draws a kept module's cells anew when the times and loads at its ports
move, and the new counter moved them. Laid out on the frozen floorplan this gave
106,156 standard cells, 16,760.1 um2, and utilization of 53.43%, over the bound of 53%.
The utilization check failed:

::

  utilization: 53.43% against the target of 52%, met within 1 point either way
  utilization: FAIL: 53.43% is more than 1 point from 52%

The netlist build now holds the lanes to the port times of release 1.1's synthesis
(tools/README.rst, section Lane borders, commit 92a264e). The lane module is then byte
for byte release 1.1's, and the netlist has 75,289 cells (22,331.5 um2): 26 flops and
159 logic cells more in the top module, the counter and its strobe.

Second layout: 52.97%
=====================

The same flow on that netlist gave 103,182 standard cells, 16,532.2 um2 and 52.97%.
Its sign-off run (``signoff run --record``) was stopped after 23 checks had run, when
the flow changed. All passed but electrical, which found ``presetn`` driving its reset
synchronizer with no buffer: setup repair had taken out the port buffer. The flow now
keeps port buffers (commit bb6b8e3). The power table of this layout put VDD at 10.63 mW
with the lanes off and 12.05 mW at peak, against 9.70 and 11.11 mW for release 1.2.

Baseline layout: 52.30%
=======================

Closing the revision showed that the scan order by location alone put flops of
different clock gates next to each other in the chains, whose shift links then need hold
buffers. The flow now stitches each inferred gate's flops in one run (commit bb6b8e3).
The baseline was laid out again with that flow, so that the baseline and the revision
differ only in RTL. ``signoff run signoff/grep_engine.toml --record`` on commit bb6b8e3
gave SIGNOFF PASS, 28 checks passed, in 50 minutes 52 seconds.

.. list-table:: Worst slack in ps by mode and corner (setup / hold)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - +25.7 / +31.2
     - +283.2 / +17.0
     - +331.5 / +9.7
   * - lanes_off
     - +31.4 / +31.2
     - +280.9 / +17.0
     - +333.2 / +9.7
   * - scan_shift
     - +3,714.3 / +31.2
     - +4,440.5 / +17.0
     - +4,837.2 / +9.7

Release 1.2's worst setup was +35.3 ps (func) and +47.6 ps (lanes_off), and its worst
hold +6.1 ps. Port skew of ``clk`` is 24.3 ps (limit 50 ps), clock skew 34.1 ps.

.. list-table:: Area against release 1.1's layout
   :header-rows: 1

   * - Part
     - Release 1.1
     - Baseline
   * - synthesized cells (sign-off's count)
     - 75,093
     - 75,278
   * - top module: flops, logic (um2)
     - 1,441.3, 744.0
     - 1,448.8, 747.9
   * - lane module: flops, logic (um2)
     - 1,936.9, 1,564.2
     - 1,936.9, 1,564.2
   * - placed standard cells (sign-off), cell area
     - 95,954 (release 1.2), 16,237.7 um2 (release 1.2)
     - 90,187, 15,964.8 um2
   * - cells in the lanes (um2)
     - 13,200.7
     - 12,930.8
   * - hold buffers outside the lanes (um2)
     - 156.8
     - 107.1
   * - utilization, PD_LANE density
     - 52.79%, 58.00%
     - 52.30%, 56.78%

The lanes' cells lost 270 um2 and the hold buffers outside the lanes 50 um2, mostly on
shift links that the new scan order keeps within one clock gate, while timing repair
added 43 um2 of buffers outside the lanes.

.. list-table:: Power by case and rail in mW at tt (``make power-modes``)
   :header-rows: 1

   * - Case
     - VDD
     - VDD_LANE
   * - peak
     - 11.53
     - 36.53
   * - average
     - 10.58
     - 34.12
   * - idle, lanes on
     - 10.17
     - 4.90
   * - lanes off
     - 10.17
     - off

Sign-off's power over the peak window is 51.43 mW (50.61 mW for release 1.2). IR drop
at that power: VDD 1.70%, VDD_LANE 0.99%, VSS 1.01% (limit 2.4%).

Own checks on the baseline's final netlist and layout: scan shift through all six
chains, four-state reset, BIST, utilization, SLVT share (5.55%), the final floorplan
check and the frozen floorplan check passed. The isolation simulation failed:

::

  CHECK FAIL: always-on flop all_idle$_SDFF_PP0_ unknown at 3609.0 ns

Two repair inverters on the isolation enable of lanes 0 and 1 had been placed inside
PD_LANE and joined the domain, so the clamps' enable was unknown while the rail was
off. The flow now keeps every cell that drives an isolation enable out of the region
(commit c24ab8f). The baseline's RTL laid out with that flow passes the isolation
simulation; its power and timing were not measured again, since the rule moves a few
dozen cells.
