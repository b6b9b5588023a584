=====================================
Blocks-fetched ECO on release 1.1
=====================================

The ECO adds BLOCKS_FETCHED (doc/interface.rst, section Registers) to release 1.1's
routed design. ``make eco-finish`` rebuilds release 1.1's final database from the
released sources, synthesizes the patched copy of the sources for the new registers'
names, and runs eco/blocks_fetched.tcl on that database in build/eco/pnr. The base's
final DEF keeps its md5 ed99f1dc, which ``make check-base-def`` holds it to. The ECO's
final DEF has md5 513a463c, and the ECO gave the same DEF in each of its runs on
the same script.

What was inserted
=================

Every start cell was locked while the new cells were legalized, and the script stopped
with an error had any start cell moved, changed status or gone. None did, and sign-off's
frozen check agrees (cells moved 0, removed 0, resized 0). Fill and decap cells were
taken out before the edit and placed again after routing.

.. list-table:: Cells added by the ECO
   :header-rows: 1

   * - Function
     - Cells
     - Masters
   * - strobe and counter flops
     - 24
     - SDFHx1 (LVT)
   * - strobe decode of ``fetch_req``, ``fetch_valid`` and ``fetch_ready``
     - 4
     - OR4x1, NOR2x1, AND4x1
   * - incrementer: inverted carries over groups of four bits
     - 28
     - OR2x2, OR3x1, OR4x1, OR5x1
   * - sum and clear, one pair per bit
     - 46
     - XNOR2x1 (LVT), NOR3x1
   * - start pulse, address decode and the unknown flag
     - 7
     - INVx1, NOR3x1, AND4x1, AND3x1, NAND2x1, NAND3x1, AND2x2
   * - read multiplexer, bits 0 to 22 of ``ack_rdata``
     - 46
     - NOR2x1, OR2x2
   * - delay cells on the links into the new scan flops
     - 2
     - HB1xp67
   * - timing repair of the new nets
     - 14
     - 11 HB1xp67 for hold, 2 BUFx3 and 1 HB1xp67 for slew
   * - total
     - 171
     -

Repair also resized two of the ECO's own gates (the start pulse inverter to INVx2 and
the read decode NAND2x1 to LVT). The ECO rewired 61 nets of the start design: the
register-side nets of the fetch port, the held command address and write flag, the
start and reset nets, the seven clock leaves, the data inputs of ``ack_rdata[22:0]``
and ``unknown_q``, and the two links of chain 3. Sign-off counts 275 nets rerouted in the
release 1.2 run, the new nets among them.

The reset is taken from ``net6658``, the net of the reset synchronizer's buffer tree
nearest the register block that carries ``rst`` in its true polarity. The new flops are
clocked from seven of the 119 ``clk`` leaves whose path to the port passes no clock
gate, at most four new flops a leaf::

  eco: u_sched.first_chunk_sent$_SDFF_PP0_ clocked from clknet_leaf_69_clk_root_net15750
  eco: u_regs.u_engine.blocks_fetched\[0\]$_SDFFE_PP0P_ clocked from clknet_leaf_134_clk_root_net15750

Leaf 69 is the leaf of ``fetch_valid``, and leaves 109 and 128 to 135 lie beside the
register block. The new flops join chain 3, the ``clk`` chain in PD_TOP with the fewest
flops, at the links that the least wire::

  eco: 1 flops join chain 3 before u_probe.bank_wdata\[24\]$_DFFE_PP_
  eco: 23 flops join chain 3 before u_mbist.read_word\[125\]$_DFFE_PP_

The chain report that the ECO writes from the layout reads ``chain 3 length 2341
inverted 1``, and the other five chains are as in release 1.1.

The gated leaf
--------------

``make eco-clock-rule-bad`` runs the same script told to clock the new flops from the
leaf of ``fetch_req[47]``, and the clock rule stops it::

  eco: FAIL: clock net clknet_0__05932_ is refused: it comes from clk through 1 clock gates clockgate$_224

Routing and repair
==================

Timing repair ran with every start cell and net held, so it could change only the
ECO's cells and nets. repair_design buffered three new nets for slew, and repair_timing
inserted 11 hold buffers. The incremental detailed route ended clean::

  Completing 100% with 91 violations.
  Completing 100% with 8 violations.
  Completing 100% with 3 violations.
  Completing 100% with 0 violations.

The first try left the link from ``u_sched.loads_left[11]`` into ``blocks_fetched[0]``
at +3.8 ps of hold at FF in sign-off (the base design's worst was +6.8 ps), because the
new flop's leaf is 36 ps later than the old flop's and the link net was a start net that
repair may not touch. The script now feeds the first new flop of each insertion through
a delay cell on a net of its own, and its own timing of the worst new hold path rose
from 4.75 to 8.28 ps. The RVT XNOR2x1 was replaced by the LVT cell because its FF view
lacks an arc group of the slow view (tools/README.rst, section ECO).

Paths through the new logic
===========================

The ECO's own timing, on the router's extraction (setup at SS, hold at FF; this
extraction reads setup up to 45 ps below sign-off's, see flow/finish.tcl)::

  setup  u_regs.u_engine.cmd_addr[5] -> u_regs.u_engine.ack_rdata[12]      +106.67 ps
  setup  u_regs.u_engine.cmd_addr[5] -> u_regs.u_engine.ack_rdata[1]       +113.50 ps
  setup  u_regs.u_engine.cmd_addr[2] -> u_regs.u_engine.ack_rdata[14]      +124.13 ps
  hold   fetch_ready -> u_sched.first_chunk_sent                            +27.32 ps
  hold   u_regs.u_engine.search_start -> u_regs.u_engine.blocks_fetched[19] +51.08 ps
  hold   u_regs.u_engine.cmd_addr[0] -> u_regs.u_engine.unknown_q           +51.79 ps

The worst setup paths are release 1.1's read multiplexer with one OR2x2 added in front
of ``ack_rdata``. The increment, 23 bits through a carry of three gates, and the strobe
from the fetch port have more slack than these.

Sign-off
========

The ECO's figures were recorded by ``signoff run signoff/grep_engine_eco.toml --record
--only bench,size,placement,routing,slack,constrained,exceptions,power`` on the
development build of commit 8862dde, whose ECO DEF is the one above. All eight checks
passed and wrote the rows of grep_engine_eco in runs/signoff.csv. A first recording run
of every check was stopped by the kernel's out-of-memory killer after 12 minutes, while
a CI run shared the machine. Its checks up to then (lock, design, frozen, bench, equiv,
crossings, coverage, macros) had passed. The whole sign-off of the ECO is part of the
release 1.2 run (runs/release-1.2.rst).

Worst paths of the recording run, hold at FF and setup at SS in func::

  din_tdata[163] -> u_din.in_data[163]                         hold   +6.1 ps
  din_tdata[53] -> u_din.in_data[53]                           hold   +6.2 ps
  u_rst_sync.sync_stage[1] -> u_rst_to_pclk.meta               setup  +666.9 ps

The worst hold is the data input port into its register, as in release 1.1 (+6.8 ps
there). Leaf 69, which clocks ``u_din`` flops, took the strobe flop as a new sink, so its
arrival came later by about 0.7 ps. The worst setup slack at SS, +35.3 ps in func, is
release 1.1's path and is unchanged.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 run
     - ECO, recording run
   * - setup slack at SS: func / lanes_off / scan_shift
     - +35.3 / +47.8 / +3,786 ps
     - +35.3 / +47.6 / +3,786 ps
   * - hold slack at FF: func and scan_shift / lanes_off
     - +6.8 / +7.8 ps
     - +6.1 / +7.8 ps
   * - power over the peak window
     - 50.56 mW
     - 50.61 mW
   * - standard cell area, utilization
     - 16,212.5 um2, 52.79%
     - 16,237.7 um2, 52.84%
   * - placed cells
     - 95,783
     - 95,954
   * - routed wire
     - 899,394 um
     - 901,322 um
   * - timed endpoints
     - 133,965
     - 134,133
   * - synthesized cells (the patched copy synthesized again)
     - 75,093
     - 76,295
   * - scan chain 3
     - 2,317 flops
     - 2,341 flops
   * - cells added, moved, removed, resized (frozen)
     - 
     - 171, 0, 0, 0; 275 nets rerouted (release 1.2 run)

The synthesized count is that of the whole patched copy synthesized again, which sign-off
and the equivalence proof need as the reference. It is 1,202 cells above release 1.1's
because synthesis is not incremental, and the ECO's netlist itself has 171 cells more
than release 1.1's.

What failed or was left unchecked
=================================

- The first run of the ECO's make wrote into build/pnr: the base's make exports
  ``LAYOUT_DIR``, which the second make took over its own default, so the ECO ran on the
  base folder and replaced release 1.1's final database there. It was copied back from
  the release 1.1 build (same DEF md5), the ECO's make now sets the layout variables
  itself, and eco/eco.mk refuses a layout folder equal to the base's.
- The first ``[frozen]`` table excused fill and decap cells, which sign-off does not
  count as changes, so the check failed on an excuse that matched nothing. The table
  now keeps the clock tree too and excuses only the 24 new flops as added sinks.
- In the try run, gatesim failed two runs because the patched copy of the sources was
  being written again while the run read it (config.hex without word 16). The record
  and release runs read a copy that nothing rewrote.
- The paths above come from the ECO's own extraction. Sign-off's reports list only the
  worst paths of each mode, and the ECO's paths were not timed again with sign-off's
  parasitics beyond what those reports show.
