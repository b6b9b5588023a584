=================
Integration notes
=================

``grep_engine`` is the compressed-search engine of the storage-array controller, a
Bloom-pruned LZ4 decode-and-match block, delivered as one flat hard block in ASAP7 at
1.0 GHz. It holds eight summary banks (``fakeram_256x64``) and three decode lanes, each
with its history SRAM (``fakeram_256x128``). The lanes sit in their own region, PD_LANE,
on a rail that the power manager switches off when no search is queued (VDD_LANE).
Everything else is on the always-on rail VDD, and VSS is shared. The ports, registers
and protocols are specified in the interface specification (doc/interface.rst), and the
architecture in the engine specification (doc/spec.rst).

These notes describe release 1.1, which revises the lane's copy engine for a higher lane
rate, and the sections Release 1.5, Release 1.4, Release 1.3 and Release 1.2 give what
changed since. The outline, PD_LANE, the pins and the bumps stay at their release 1.0.1
positions, and the rest of the layout is new (final DEF checksum ed99f1dc). Unless a row
names another source, the figures below come from the release 1.1 run, ``make signoff``
on a clean checkout of commit ecc453d (runs/release-1.1.rst).

Release 1.5
===========

Release 1.5 is a new layout of the block on the frozen floorplan, built from the RTL,
which holds RAIL_HOLD (ECO_CTRL bit 0, interface specification, section Registers).
REVISION (0x050) reads 1: the ECO_CTRL bit 0 function first made as metal revision 1 of
release 1.4 is part of this layout. With RAIL_HOLD set, VDD_LANE stays up between
searches, and the power manager sees no ``rail_req`` fall until software or a core reset
clears the bit. The outline, PD_LANE, every pin, every bump, the ports, the port budgets
and the UPF are those of release 1.4.

For later metal-only changes the layout holds 52 clusters of spare gates, 24 on VDD and
28 in PD_LANE on VDD_LANE, each with two NAND2, two NOR2, two inverters, an AOI22, an
OAI22, an AND2 and a buffer on its own tie-low, named ``spare_vdd_*`` and
``spare_lane_*`` (engine specification, section Spare cells). They are part of the
netlists, the LEF's obstructions and the power figures (leakage only, under 0.4 uW at
tt). Bits [7:1] of ECO_CTRL (0x054) hold state for such a change, and a new REVISION
value marks its part.

The hand-off views are written by ``make views`` from the layout's own database into
build/handoff/ (section Hand-off files). The scripts and patches of release 1.4's metal
change (eco/, signoff/grep_engine_metal.toml) are kept in the tree outside the build and
run in a checkout of commit 352b167.

At the ports, a core reset now cuts an APB access that waits behind the one before it
and keeps a raised, unanswered ``rail_req`` until ``rail_ack`` answers it (section Rail
handshake), fetch requests count as outstanding from their handshake, and first chunk
requests leave in survivor order (interface specification, sections Resets in
operation, Power and Unexpected responses). The figures of release 1.5 come from
``make signoff`` on a clean checkout of commit dcd16af (final DEF md5 329e71bc,
runs/release-1.5.rst).

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - worst setup slack at SS, func / lanes_off
     - +20.9 / +57.5 ps
     - +30.7 / +75.2 ps
   * - worst hold slack at FF, func / lanes_off / scan_shift
     - +0.7 / +2.6 / +0.7 ps
     - +9.8 / +9.9 / +6.8 ps
   * - port skew of ``clk`` at SS
     - 26.9 ps
     - 20.9 ps
   * - power over the peak window (sign-off)
     - 45.46 mW
     - 47.20 mW
   * - VDD with the lanes off, tt (power table)
     - 7.78 mW
     - 7.62 mW
   * - VDD_LANE at peak / at idle with the rail up, tt
     - 32.10 / 0.51 mW
     - 34.09 / 0.53 mW
   * - static drop VDD / VDD_LANE / VSS
     - 1.09 / 0.89 / 1.04%
     - 1.06 / 1.01 / 1.07%
   * - utilization
     - 52.33%
     - 52.48%
   * - scan chains 3, 4 and 5
     - 2,334, 2,334 and 88 flops
     - 2,373, 2,373 and 89 flops

The worst hold path of +6.8 ps runs from ``scan_en`` to the scan enable of a bridge
register in scan shift at FF. The power table of section Power for the power manager
is release 1.3's. Release 1.5's is in runs/release-1.5.rst, 0.16 to 0.18 mW lower on
every VDD case and 2.0 mW higher at VDD_LANE's peak, where lane 0's clock tree draws
more.

Release 1.4
===========

Release 1.4 (commit 352b167) is a new layout of the block on the frozen floorplan with
the spare clusters, REVISION and ECO_CTRL, and the RAIL_HOLD metal change made on its
routed database, metal revision 1, which is the part handed off. The outline, PD_LANE,
every pin, every bump, the ports, the port budgets and the UPF's domains and isolation
are those of release 1.3, and the UPF adds the lane-side spare gates to PD_LANE by name.
The hand-off views of release 1.4 are those of the metal change, written by ``make
eco-views`` in a checkout of 352b167 from the change's database into build/eco/handoff/.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - worst setup slack at SS, func / lanes_off
     - +14.8 / +47.2 ps
     - +20.9 / +57.5 ps
   * - worst hold slack at FF, func / lanes_off
     - +7.9 / +7.9 ps
     - +0.7 / +2.6 ps
   * - port skew of ``clk`` at SS
     - 19.2 ps
     - 26.9 ps
   * - power over the peak window (sign-off)
     - 46.90 mW
     - 45.46 mW
   * - VDD with the lanes off, tt (power table)
     - 7.83 mW
     - 7.78 mW
   * - VDD_LANE at idle with the rail up, tt
     - 0.57 mW
     - 0.51 mW
   * - utilization
     - 52.18%
     - 52.33%
   * - scan chains 3 and 4 (``scan_in[3]``, ``scan_in[4]``)
     - 2,329 and 2,330 flops
     - 2,334 and 2,334 flops

The worst hold path of +0.7 ps runs from ``scan_in[4]`` to the first flop of its chain
under the hand-off SDC's input budget, so a top that drives ``scan_in[4]`` with less
input delay than that budget must check it. The power table of section Power for the
power manager is release 1.3's; release 1.4's base table is in runs/release-1.4.rst,
within 0.14 mW of it on every VDD case and 1.4 mW lower at VDD_LANE's peak.

Release 1.3
===========

Release 1.3 is a new layout of the same block on the frozen floorplan. BLOCKS_FETCHED
(0x04C) is now part of the RTL, and the always-on registers that carry data in from
``din_tdata`` and to the lanes load only with their valid (engine specification, section
Clock gating of the always-on units), so the always-on rail draws far less while no
data moves. The outline, PD_LANE, every pin, every bump, the UPF, the ports, the
registers and the port budgets are unchanged, and so is every table of these notes that
lists them. The hand-off views are again written from the flow's own database by ``make
views`` into build/handoff/.

What changes for an integrator, from the release 1.3 run, ``make signoff`` on a clean
checkout of commit d556c7a (runs/release-1.3.rst):

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - worst setup slack at SS, func / lanes_off
     - +35.3 / +47.6 ps
     - +14.8 / +47.2 ps
   * - worst hold slack at FF, func / lanes_off
     - +6.1 / +7.8 ps
     - +7.9 / +7.9 ps
   * - power over the peak window (sign-off)
     - 50.61 mW
     - 46.90 mW
   * - VDD with the lanes off, tt (power table, locked bench)
     - 9.70 mW
     - 7.83 mW
   * - VDD_LANE at idle with the rail up, tt
     - 4.73 mW
     - 0.57 mW
   * - utilization
     - 52.84%
     - 52.18%
   * - scan chains 3 and 4 (``scan_in[3]``, ``scan_in[4]``)
     - 2,341 and 2,318 flops
     - 2,329 and 2,330 flops

The power manager's figures for each case and rail are in section Power for the power
manager below, taken from the release 1.3 power table. The chains are stitched so that
the flops of each clock gate follow each other, which changes their order but not which
flops each chain holds, except that chains 3 and 4 split the core's flops afresh. The
lane chains of 6,346 flops still set the shift time.

Release 1.2
===========

Release 1.2 is release 1.1 with the read-only register BLOCKS_FETCHED at 0x04C
(interface specification, section Registers), added as a functional ECO on release 1.1's
final database. The ECO adds 171 cells in PD_TOP on VDD and moves none of release 1.1's
cells. The outline, PD_LANE, every pin, every bump, the UPF and the port budgets are
unchanged, and so is every table of these notes that lists them. The hand-off views of
release 1.2 are written from the ECO's database, build/eco/pnr/7_final.odb, with its
DEF, netlists and parasitics, into build/eco/handoff/ by ``make eco-views``, which
``make signoff`` runs in a checkout of commit fbf5d89. Release 1.1's own views, from
``make views`` into build/handoff/, are not handed off with release 1.2.

What changes for an integrator, from the release 1.2 run, ``make signoff`` on a clean
checkout of commit fbf5d89 (runs/release-1.2.rst):

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - worst setup slack at SS, func / lanes_off
     - +35.3 / +47.8 ps
     - +35.3 / +47.6 ps
   * - worst hold slack at FF, func / lanes_off
     - +6.8 / +7.8 ps
     - +6.1 / +7.8 ps
   * - power over the peak window (sign-off)
     - 50.56 mW
     - 50.61 mW
   * - utilization
     - 52.79%
     - 52.84%
   * - scan chain 3 (``scan_in[3]`` to ``scan_out[3]``)
     - 2,317 flops, inverting
     - 2,341 flops, inverting

The worst hold path is still a ``din_tdata`` input into its register. The 24 new flops
are scan flops on ``clk``, so a tester that shifts chain 3 must shift 24 more cycles,
and the lane chains of 6,346 flops still set the shift time.

Outline
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 278.64 x 185.76 um (51,760 um2), origin at (0, 0), LEF class BLOCK
   * - core rows
     - inset 2.16 um on every side, 274.32 x 181.44 um (49,773 um2)
   * - PD_LANE
     - x 2.160 to 229.716 um, y 62.370 to 183.600 um, against the north and west
       edges of the core
   * - pass-through stages
     - fences at x 229.716 to 247.860 um, y 2.160 to 12.150 um (stage 1) and
       y 173.610 to 183.600 um (stage 2)
   * - signal routing
     - M1 to M7
   * - power
     - M8 and M9, with the supply pins as M9 straps
   * - obstruction
     - the LEF obstructs M1 to M9 over the whole outline

The top level routes nothing over the block. Its only connections on M9 are the bumps.
The outline was fixed by the first placements and frozen with the RTL (doc/spec.rst,
section Floorplan). PD_LANE, the signal pins and the bump grid are fixed at their
positions of release 1.0.1 (same section, Fixed positions), and the sign-off run fails if
any of them moves.

Pins
====

Every signal pin is one rectangle on the die edge, centred on a routing track of its
layer. Pins on the west and east edges are on M4 (0.084 x 0.024 um) or M6
(0.069 x 0.032 um), and pins on the south and north edges on M5 (0.024 x 0.4 um) or M7
(0.032 x 0.4 um). doc/pin_map.csv lists each pin's direction, edge, layer and centre in
um. It is written by flow/pin_map.py from the final DEF, and ``make views`` writes it
again into build/handoff/. The tables summarise it, with the span of each group along
its edge.

.. list-table:: West edge (x = 0), 346 pins, y spans in um
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - Span
   * - ``din_tdata``
     - in
     - 256
     - M4, M6
     - 28.188 to 60.368
   * - ``din_tkeep``
     - in
     - 32
     - M4, M6
     - 32.720 to 39.248
   * - ``din_tid``
     - in
     - 3
     - M4, M6
     - 39.900 to 50.384
   * - ``din_tlast``, ``din_tvalid``, ``din_tready``
     - in, in, out
     - 3
     - M6, M4, M4
     - 49.980 to 56.796
   * - ``fetch_req``
     - out
     - 48
     - M4, M6
     - 38.268 to 49.020
   * - ``fetch_valid``, ``fetch_ready``
     - out, in
     - 2
     - M4
     - 43.068, 43.356
   * - ``rst_n``
     - in
     - 1
     - M6
     - 58.192
   * - ``clk``
     - in
     - 1
     - M4
     - 59.292

.. list-table:: East edge (x = 278.64), 166 pins, y spans in um
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - Span
   * - ``hit_tdata``
     - out
     - 64
     - M4, M6
     - 42.300 to 51.804
   * - ``hit_tlast``, ``hit_tvalid``, ``hit_tready``
     - out, out, in
     - 3
     - M4, M4, M6
     - 46.716 to 47.484
   * - ``paddr``, ``pwdata``
     - in
     - 44
     - M4, M6
     - 57.660 to 63.516
   * - ``prdata``
     - out
     - 32
     - M4, M6
     - 58.140 to 64.208
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 3
     - M4
     - 61.116 to 61.308
   * - ``pready``, ``pslverr``
     - out
     - 2
     - M6, M4
     - 61.264, 61.596
   * - ``pclk``, ``presetn``
     - in
     - 2
     - M4
     - 60.636, 58.524
   * - ``rail_req``, ``rail_ack``
     - out, in
     - 2
     - M4, M6
     - 58.908, 56.784
   * - ``test_mode``, ``scan_en``
     - in
     - 2
     - M6, M4
     - 59.088, 104.892
   * - ``scan_in[2:0]``, ``scan_in[5:3]``
     - in
     - 6
     - M4, M6
     - 0.732 to 0.924, 184.400 to 184.956
   * - ``scan_out``
     - out
     - 6
     - M4, M6
     - 56.656 to 183.504

.. list-table:: South and north edges, x spans in um
   :header-rows: 1

   * - Port
     - Edge
     - Pins
     - Layers
     - Span
   * - ``pt_in``
     - south (y = 0)
     - 272
     - 136 on M5, 136 on M7
     - 230.076 to 247.440
   * - ``pt_out``
     - north (y = 185.76)
     - 272
     - 136 on M5, 136 on M7
     - 230.076 to 247.440

Bit i of ``pt_out`` stands at exactly the x of bit i of ``pt_in``, on the same layer, so
that the neighbour's bus continues in a straight line through the block.

Bumps
=====

Bumps stand on a 50 um grid over the block, with 16 um pads, VSS alternating with power
like a checkerboard, and every power bump over PD_LANE carrying VDD_LANE. The grid is
shifted so that no pad crosses the edge of PD_LANE. flow/bump_map.csv (written by
flow/pdn.tcl, handed off as bump_map.csv) lists each bump's centre. Every pad lies over
at least one M9 strap of its net, and the block's supply pins in the LEF are these
straps: 25 rectangles of VDD, 21 of VDD_LANE and 47 of VSS, 1.6 um wide.

.. list-table:: Bump nets by centre (um), north row first
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 13.5
     - 63.5
     - 113.5
     - 163.5
     - 213.5
     - 263.5
   * - 177.5
     - VDD_LANE
     - VSS
     - VDD_LANE
     - VSS
     - VDD_LANE
     - VSS
   * - 127.5
     - VSS
     - VDD_LANE
     - VSS
     - VDD_LANE
     - VSS
     - VDD
   * - 77.5
     - VDD_LANE
     - VSS
     - VDD_LANE
     - VSS
     - VDD_LANE
     - VSS
   * - 27.5
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

That is 4 VDD, 8 VDD_LANE and 12 VSS bumps. Sign-off's IR analysis feeds each net at
points on its M9 straps under its own pads (flow/power_sources.toml, written by
flow/pdn.tcl): 21 points for VDD, 33 for VDD_LANE and 48 for VSS.

Supplies and domains
====================

The power intent is upf/grep_engine.upf, handed off as grep_engine.upf.

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Voltage
     - Contents
   * - VDD
     - PD_TOP
     - 0.70 V, always on
     - everything outside the lanes: probe unit and summary banks, scheduler, hit
       merger, APB registers, BIST, power sequencer, pass-through stages, clamps
   * - VDD_LANE
     - PD_LANE
     - 0.70 V or off
     - the three lanes with their history SRAMs
   * - VSS
     - both
     - 0 V
     - one net, joined in metal across the PD_LANE boundary

The UPF defines two power states, ``lanes_on`` (VDD on, VDD_LANE on) and ``lanes_off``
(VDD on, VDD_LANE off). Every lane output that enters PD_TOP, the lane scan outputs
included, passes an AND gate in PD_TOP (``g_lane[i].u_clamp``) that holds it at 0 while
``lane_iso`` is high. The UPF names these gates as its isolation strategy on VDD.
Signals into PD_LANE need no clamp.

The supply netlist build/pnr/7_final_pg.v of the release run of 89d3cc1 holds 97,379
instances, and ``make check-views-physical`` compared each with the final DEF (its group
PD_LANE, its region and its special nets) in that run, with this result:

.. list-table::
   :header-rows: 1

   * - Power pin on
     - Instances
     - Which
   * - VDD
     - 18,770 cells, 8 macros
     - PD_TOP logic, its 264 spare gates and the summary banks
   * - VDD
     - 462
     - the clamp gates (153 per lane) and the enable inverter of each lane's clamps
   * - VDD
     - 3,627
     - tap cells outside PD_LANE
   * - VDD_LANE
     - 69,634 cells, 3 macros
     - cells, lane clock gates and history SRAMs under ``g_lane[i].u_lane`` and
       ``g_lane[i].u_lane_cg``
   * - VDD_LANE
     - 308
     - the lane spare gates, which the UPF names by the pattern ``spare_lane_*``
   * - VDD_LANE
     - 221
     - further members of the PD_LANE group with names that synthesis and the layout
       flow give (clock-tree and repair buffers and gates that drive only lane cells)
   * - VDD_LANE
     - 4,346
     - tap cells in the rows of PD_LANE, which are not group members
   * - VSS
     - 97,379
     - every instance

A PD_LANE member with any other flat name, one that neither the UPF nor the flow gives,
fails the check, so a UPF without the spare pattern is refused
(``make check-views-physical-bad``). Fill and decap cells (146,287) are in the DEF and
the GDS but not in the netlist. They take the rail of the rows they stand in: 56,644 on
VDD and 89,643 on VDD_LANE, as the DEF's special nets confirm.

The same check compares the UPF with the layout. The three lane clock gates are PD_LANE
elements in the UPF, since they drive only lane registers and are placed in the lane's
rows on VDD_LANE. Their enable comes from the always-on sequencer and needs no clamp.
Timing repair resizes the clamp gates and changes their flavour (411 AND2x2_ASAP7_75t_R,
32 AND2x4_ASAP7_75t_R, 11 AND2x2_ASAP7_75t_L, 2 AND2x6_ASAP7_75t_L, 2
AND2x2_ASAP7_75t_SL and 1 AND2x6_ASAP7_75t_SL remain), and the UPF's
``use_interface_cell`` lists every AND2 that repair may pick.

Rail handshake
==============

The power manager sees a four-phase handshake on two wires: ``rail_req`` from the block
and ``rail_ack`` back. ``rail_req`` is a register on ``clk``, and ``rail_ack`` is
asynchronous and enters one two-flop synchronizer on ``clk``. Except in a reset of both
domains together, ``rail_req`` changes only when the synchronized ``rail_ack`` equals
it, so the manager must answer each edge of ``rail_req`` with one edge of ``rail_ack``,
without glitches. It may take any time to do so, and a slow answer only delays the
search.

.. list-table::
   :header-rows: 1

   * - Step
     - Block
     - Power manager
   * - 1
     - raises ``rail_req`` on an accepted START or BIST_START while the rail is off
     - ramps VDD_LANE to 0.70 V, then raises ``rail_ack``
   * - 2
     - synchronizes ``rail_ack`` (2 cycles), runs the lane clocks with the lanes held
       in reset (16 cycles), releases the reset, opens the clamps 2 cycles later and
       sets STATUS.LANES_ON
     - holds VDD_LANE and ``rail_ack``
   * - 3
     - once no search or self-test is active, every lane is idle, the end record has
       been transferred and RAIL_HOLD is 0: stops the lane clocks, clamps the lane
       outputs, resets the lanes (2 cycles), then drops ``rail_req``
     - may switch VDD_LANE off at once, since the lanes are clamped and in reset, and
       drops ``rail_ack`` when the rail is off
   * - 4
     - waits for the synchronized ``rail_ack`` to fall before any new power-up
     -

The lanes therefore decode no earlier than about 20 ``clk`` cycles after ``rail_ack``
rises. A power-up that has started always completes, and a power-down always completes
before the next power-up.

A core reset keeps the handshake's phase, so the manager is never owed an edge. An
answered ``rail_req`` falls right after the third ``clk`` edge after ``rst_n`` falls. A
rise of ``rail_req`` that ``rail_ack`` has not yet answered is held, through the reset
and after it, until ``rail_ack`` rises, and ``rail_req`` falls right after the third
``clk`` edge after that, with the lanes clamped and in reset throughout. After the reset
the block waits for ``rail_ack`` to be low before its next power-up. The block tells a
reset of both domains from a core reset alone by a second two-flop synchronizer, which
takes ``presetn`` into ``clk``. When ``rst_n`` and ``presetn`` are low together for 5 ns
or more, as at power-on, ``rail_req`` is low after the third ``clk`` edge after the
later of the two falls even if its rise is unanswered. The power manager must then be
reset with the block or have answered every edge of ``rail_req``. A ``presetn`` that
stays high from 5 ns before ``rst_n`` falls until 5 ns after it rises leaves
``rail_req`` to the core reset's rule.

With ``test_mode`` high, gates after the sequencer hold ``rail_req`` high, the clamps
open and the lane reset released, so VDD_LANE must be up for scan test. The power
sequence is specified in doc/spec.rst, section Power sequence, and in doc/interface.rst,
section Power.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Operation
     - Scan shift
   * - ``clk``
     - core clock, through one clock gate per lane and per summary bank
     - 1.0 ns, uncertainty 30 ps setup, 10 ps hold
     - 10 ns, 30 ps setup
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 10 ns, uncertainty 300 ps setup, 10 ps hold
     - 10 ns, 30 ps setup
   * - ``rst_n``
     - core reset, active low
     - at least 60 ns low, with both clocks running
     -
   * - ``presetn``
     - APB reset, active low
     - at least 60 ns low, with both clocks running
     -

Both clocks must run while either reset is low, and ``pclk`` may stop while both resets
are high and no access is in progress. Each reset asserts asynchronously and is released
through its own synchronizer: the logic behind it is in reset from the second edge of
its clock after the input falls until the fourth edge after it rises. ``presetn`` also
enters a plain two-flop synchronizer on ``clk`` (section Rail handshake). The reset
inputs reach only their synchronizers, within 1 ns of wire, and have no hold check. In
scan shift both clock ports run at 100 MHz with ``scan_en`` and ``test_mode`` high.

Port budgets count from the mean clock arrival at the block's registers. The arrivals
that the release 1.1 run's sign-off measured in the func mode are below. The same run
gave a clock skew of 33.9 ps and a port skew of 24.2 ps in func (24.3 ps in scan_shift,
where every register is on the ``scan_en`` port path).

.. list-table:: Mean clock arrival at the registers, release 1.1 run, func mode
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 348.8 ps
     - 263.1 ps
     - 214.6 ps
   * - ``pclk``
     - 123.0 ps
     - 88.5 ps
     - 68.8 ps

Port budgets by mode
====================

A budget is the delay taken outside the block, from the clock edge at the mean arrival,
as constraints/ports.sdc sets it with ``set_input_delay`` and ``set_output_delay``. The
minimum delay is 0 ps on every port. Inputs are driven by BUFx2_ASAP7_75t_L and every
output carries 10 fF. The modes are constraints/func.sdc, constraints/lanes_off.sdc and
constraints/scan_shift.sdc, which source clocks.sdc, ports.sdc and crossings.sdc.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, lanes_off
     - scan_shift
   * - ``din_tdata``, ``din_tkeep``, ``din_tid``, ``din_tlast``, ``din_tvalid`` (in),
       ``din_tready`` (out)
     - clk
     - 450 ps
     - 4 ns
   * - ``fetch_req``, ``fetch_valid`` (out), ``fetch_ready`` (in)
     - clk
     - 400 ps
     - 4 ns
   * - ``hit_tdata``, ``hit_tlast``, ``hit_tvalid`` (out), ``hit_tready`` (in)
     - clk
     - 400 ps
     - 4 ns
   * - ``pt_in`` (in), ``pt_out`` (out)
     - clk
     - 500 ps
     - 4 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` (in), ``prdata``,
       ``pready``, ``pslverr`` (out)
     - pclk
     - 4 ns
     - 4 ns
   * - ``rail_req`` (out)
     - clk
     - 400 ps
     - 4 ns
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - clk
     - 400 ps
     - 4 ns
   * - ``scan_in[5]``, ``scan_out[5]``
     - pclk
     - 4 ns
     - 4 ns
   * - ``scan_en``
     - clk
     - held at 0
     - 4 ns against clk and against pclk
   * - ``test_mode``
     - clk
     - held at 0
     - held at 1
   * - ``rail_ack``, ``rst_n``, ``presetn``
     - none
     - at most one ``clk`` period (1 ns) of wire to each synchronizer, no hold check
     - the same bound at the 10 ns period

In lanes_off, case analysis also holds every clamp gate closed and the lane clock gates
off. Between ``clk`` and ``pclk`` every path is bounded to one ``clk`` period and has no
hold check (constraints/crossings.sdc). Cells and nets carry 5% on-chip variation each
way, and the SRAMs 10%, because their timing views are typical only.

Timing views and corners
========================

``make views`` writes one Liberty view per corner from the final database, each in a
session that loads only that corner's libraries (flow/views.tcl), with the func mode's
constraints and without the port driving cells, which would otherwise count into every
arc of the view.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Parasitics read
   * - ss
     - grep_engine_ss.lib, 0.63 V, 100 C
     - grep_engine.ss.spef
   * - tt
     - grep_engine_tt.lib, 0.70 V, 25 C
     - grep_engine.ss.spef
   * - ff
     - grep_engine_ff.lib, 0.77 V, 0 C
     - grep_engine.ff.spef

The SPEF files are extracted from the final DEF with the kit's LEF, the kit's extraction
rules and the platform's via resistances (flow/extract.tcl), as sign-off extracts the
layout. The kit has one set of extraction rules, so the ss and ff SPEF files are
identical, byte for byte, and the corners differ only in their cell libraries. The timing model writer
leaves out path exceptions given with ``-through`` or ``-to`` (it warns so in each
session), so a view can be tighter than the block. Only the func mode has a Liberty
view.

The hand-off constraints are one self-contained SDC per mode and corner in
build/handoff/sdc/, named MODE.CORNER.sdc (func.ss.sdc to scan_shift.ff.sdc, nine
files), in ps and fF, and written by ``make views`` (scripts/handoff_sdc.tcl). They hold
no source, procedure, variable or absolute path. They set propagated clocks, the
uncertainties, 5% derates on cells and nets and 10% on the SRAMs, the case analysis of
the mode, the exceptions with their reasons, a BUFx2_ASAP7_75t_L driver on every input
and 10 fF on every output. The project's own constraints (constraints/) take the port
budgets against the registers' mean clock arrival from the sign-off command's
procedures, and are not handed off.

Every port delay in a hand-off file is a number from the clock edge at the clock port.
It is the budget plus the mean register clock arrival of the final layout at the file's
corner, the late arrival for ``-max`` and the early arrival for ``-min``. Each file is
written in a session with the corner's libraries and the parasitics that the corner's
Liberty view reads, so the tt file also assumes grep_engine.ss.spef. The three files of
a mode differ only in their port delays.

.. list-table:: Clock arrival folded into the port delays (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - clk late (-max)
     - clk early (-min)
     - pclk late (-max)
     - pclk early (-min)
   * - func, scan_shift
     - ss
     - 376.95
     - 320.74
     - 133.65
     - 112.37
   * - func, scan_shift
     - tt
     - 284.48
     - 241.68
     - 95.73
     - 81.20
   * - func, scan_shift
     - ff
     - 230.89
     - 198.27
     - 74.17
     - 63.43
   * - lanes_off
     - ss
     - 378.89
     - 327.12
     - 133.65
     - 112.37
   * - lanes_off
     - tt
     - 285.48
     - 246.01
     - 95.73
     - 81.20
   * - lanes_off
     - ff
     - 230.93
     - 200.36
     - 74.17
     - 63.43

Read on the hand-off netlist and its corner's SPEF, each file gives sign-off's worst
setup and hold of its mode and corner within 0.01 ps, and the port paths of its reports
within 0.05 ps (runs/handoff-timing.rst). A file must be timed at its own corner. Read
at another corner, every port path is off by the difference of the arrivals. The ff file
read at ss, for example, understates the hold slack of every clk input by 122 ps (320.74
less 198.27 ps).

The Liberty views must be timed with propagated clocks. With ideal clocks the timer
subtracts the view's internal clock-tree delay (about 290 ps early and 372 ps late at
ss) from every arc. The views have no port drivers and carry no on-chip-variation
derate: time them under the hand-off SDC's global derates (5% on cells, early and
late), as the block itself is timed. The derates are the same in every hand-off file.
So timed, their port timing matches the flat design within 0.4 ps at every corner.
Without the derates their clock-to-output arcs read up to 24 ps fast.
runs/handoff-timing.rst records both comparisons.

IR drop
=======

The release 1.1 run's sign-off ran a static IR analysis of each rail on the final
layout, with ideal sources at the feed points under the bumps, at the power of the peak
window: 50.56 mW at the TT corner in the func mode, with the activity of the bench's
workload run from 5,587 to 10,126 ns (of 61,144.5 ns), every lane decoding while the next
column's summaries load. The limit at that power is 2.4%, which is the 3% target at 1.25
times peak.

.. list-table:: Static IR drop, release 1.1 run
   :header-rows: 1

   * - Rail
     - Power on the rail
     - Worst drop
     - Share of 0.7 V
     - Location (x, y in um)
     - Instance
   * - VDD
     - 13.5 mW
     - 11.59 mV
     - 1.66%
     - 10.935, 52.650
     - ``u_din.in_data[27]$_DFF_P_``
   * - VDD_LANE
     - 37.1 mW
     - 6.38 mV
     - 0.91%
     - 162.000, 81.810
     - ``g_lane[0].u_lane/clkbuf_leaf_120__05706_``
   * - VSS
     - 50.6 mW
     - 6.95 mV
     - 0.99%
     - 113.886, 181.980
     - ``g_lane[0].u_lane/clkbuf_leaf_109__05706_``

The static solution is linear in the currents, so at 1.25 times peak the drops scale to
2.07%, 1.14% and 1.24%. The drops are measured from the bumps, so the package and the
chip's connection to the bumps add to them: at 1.25 times peak, 0.93% of 0.7 V (6.5 mV)
on VDD is left for everything above the bumps within a 3% budget. The SRAMs' power
comes from their typical-only views, so these figures are estimates.

The maps show the worst drop of each 1 um square over the die, on one scale for all
three rails. Grey areas hold no cell of that rail, such as the SRAMs and, for VDD,
PD_LANE. The cross marks the worst pin.

.. image:: ir_VDD.png
   :alt: static IR drop map of VDD, release 1.1 run: worst 11.59 mV at the west end of the PD_LANE boundary

.. image:: ir_VDD_LANE.png
   :alt: static IR drop map of VDD_LANE, release 1.1 run: worst 6.38 mV below the history SRAMs, between those of lanes 1 and 2

.. image:: ir_VSS.png
   :alt: static IR drop map of VSS, release 1.1 run: worst 6.95 mV at the north edge of PD_LANE

The pictures and build/handoff/ir/ir_results.csv are generated by scripts/ir_results.py
(``make handoff-ir``, and ``make ir-pictures`` for the copies in doc/) from the run's
ir/ folder and report.json. The script stops when a file is missing or cannot be read,
when the DEF beside it is not the one the run read, or when the voltage file, the
solver's log and the report disagree on the worst drop.

Power for the power manager
===========================

The block draws its power from two rails. VDD supplies PD_TOP, and VDD_LANE supplies
PD_LANE, which holds the three lanes, their history SRAMs, the lane clock gates and the
five clock buffers that feed only those gates. The figures below were computed on the
release 1.3 candidate's layout (commit c24ab8f, which differs from d556c7a by one clock
buffer) from the final netlist with its extracted parasitics, the ss extraction serving
for tt as well. The activity comes from the
testbench's workload run, simulated on the same netlist without delays. Each instance
is counted on the rail that its power pin connects to in the final DEF, and that set
matches the layout's PD_LANE group. Internal and switching power are given at tt, and
leakage at the three corners of the cell libraries (ss at 0.63 V and 100 C, tt at
0.7 V and 25 C, ff at 0.77 V and 0 C).

.. list-table:: Cases and their windows in the workload run
   :header-rows: 1

   * - Case
     - Activity
     - Window
   * - peak
     - every lane decoding while the next column's summaries load, the window of
       sign-off's power check
     - 5,587 to 10,126 ns
   * - average
     - the whole time the lanes are powered, from ``rail_ack`` rising to ``rail_ack``
       falling, which covers the lanes' reset, the first summary load, the decoding of
       1,048,576 bytes and the drain of the hits
     - 933.49 to 60,833.81 ns
   * - idle, lanes on
     - no search, lanes clamped and held in reset, lane clocks gated, VDD_LANE up
     - 60,833.81 to 61,144.5 ns (end of the run)
   * - lanes off
     - the idle activity on PD_TOP alone, timed with the ``lanes_off`` constraints
     - as idle

With RAIL_HOLD at 0, as in the workload run, the sequencer powers the lanes down as soon
as a search ends, so that run never holds the lanes idle with the rail up. The idle case
therefore takes the activity after ``rail_ack`` has fallen. The simulation keeps the lane cells powered, so that window
shows the idle state with the rail still up. The outputs of the lane clock gates do not
toggle in it, which the table step checks, while ``clk`` still reaches the clock pins of
the three gates. The window also holds the host's status reads over APB. Note that the
testbench drives new random data on ``din_tdata`` and ``pt_in`` in every cycle, valid or
not. Since release 1.3 the input register slice of ``din_stage`` loads only with
``din_tvalid`` and the beat bus holds its data while idle, so that data reaches only the
slice's D pins, and VDD_LANE at idle with the rail up is mostly leakage.

.. list-table:: Power by case and rail in mW, make power-modes, release 1.3 candidate
   :header-rows: 1

   * - Case
     - Rail
     - Internal (tt)
     - Switching (tt)
     - Leakage (ss, 100 C)
     - Leakage (tt)
     - Leakage (ff)
     - Total (tt)
     - Of which SRAMs (tt)
   * - peak
     - VDD
     - 5.48
     - 3.52
     - 1.23
     - 1.05
     - 1.04
     - 10.05
     - 2.39
   * - peak
     - VDD_LANE
     - 23.38
     - 9.62
     - 1.34
     - 0.50
     - 0.45
     - 33.50
     - 9.42
   * - average
     - VDD
     - 4.38
     - 3.41
     - 1.23
     - 1.05
     - 1.04
     - 8.83
     - 1.46
   * - average
     - VDD_LANE
     - 21.37
     - 8.78
     - 1.33
     - 0.50
     - 0.45
     - 30.65
     - 8.68
   * - idle, lanes on
     - VDD
     - 3.71
     - 3.07
     - 1.23
     - 1.05
     - 1.04
     - 7.83
     - 1.03
   * - idle, lanes on
     - VDD_LANE
     - 0.03
     - 0.03
     - 1.47
     - 0.51
     - 0.46
     - 0.57
     - 0.39
   * - lanes off
     - VDD
     - 3.71
     - 3.07
     - 1.23
     - 1.05
     - 1.04
     - 7.83
     - 1.03
   * - lanes off
     - VDD_LANE
     - off
     - off
     - off
     - off
     - off
     - 0
     - 0

The SRAM views give 2.69 mW per SRAM at one access per cycle, and the specification's
3 mW adds 0.31 mW per SRAM at that rate. The table scales the 0.31 mW by each SRAM's
clock activity in the window. A summary bank, which is clocked in 5.6% of the cycles of
the peak window, gets 5.6% of it. The last column gives the part of each total that
rests on the SRAM views.

Switching VDD_LANE off saves its whole idle draw, 0.57 mW at tt, of which 0.51 mW is
leakage. The leakage saved is 1.47 mW at ss, 100 C and 0.46 mW at ff. Of each of these
leakage figures, 0.39 mW is the history SRAMs' typical view. In release 1.1 the idle
draw was 4.71 mW, most of it the beat bus switching into the lanes' input buffers.

Sign-off's power check gives 46.90 mW for the peak window (50.6 mW in release 1.1).
Counted as sign-off counts it, with 0.31 mW added flat for each of the 11 SRAMs (3.41
mW), the table's peak comes to 45.88 mW, 2.2% below sign-off.

The figures were made by ``make power-modes`` (scripts/power.mk) on the candidate's
layout (runs/clock-gating.rst). Its four simulations and six timing sessions take about
half an hour three jobs at a time, with about 2 GB per timing session. ``make power-modes-bad`` runs the table step on two faulty copies of the
typical peak report (the design section removed, and one instance raised by 1% of the
total) and passes only when the step refuses each for that fault. It then replays the
run's logs through the parallel stages with the peak window's simulation failing, and
passes only when the last line of the output names that simulation. When one of the
three jobs fails, make lets the other two finish, so ``make check-power`` repeats the
failed jobs' reasons at the end of its output.

The following are not modelled:

- the inrush current and the ramp of VDD_LANE at power-up, and the decay of the
  rail after the power manager turns it off
- the SRAMs at other corners than typical: their one typical view serves at ss, tt and
  ff, so every figure that includes SRAMs is an estimate, and the SRAM leakage at
  ss, 100 C is low
- glitches, since the netlist was simulated without delays and each net counts only
  its settled transitions
- leakage of the decap, tap and filler cells, which have no Liberty view
- current through the clamps' inputs while VDD_LANE is off and PD_LANE's outputs float

The clock tree is not approximated, since its buffers are in the netlist and were
simulated with the other cells. Internal and switching power at ss and ff were computed
but are not tabulated, and the IR drop was not recomputed from these figures.

Hand-off files
==============

``make views`` collects the views in build/handoff/. ``make handoff-ir`` adds the IR
results in build/handoff/ir/.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Source
   * - grep_engine.gds
     - layout, cells merged from the kit's GDS
     - build/pnr/grep_engine.gds (flow/gds.py)
   * - grep_engine.lef
     - abstract: outline, pins, obstructions
     - build/pnr/7_final.lef
   * - grep_engine.v
     - final netlist, without supply pins
     - build/pnr/7_final.v
   * - grep_engine_pg.v
     - final netlist with supply pins, VDD, VDD_LANE and VSS per domain
     - build/pnr/7_final_pg.v
   * - grep_engine_ss.lib, grep_engine_tt.lib, grep_engine_ff.lib
     - timing views, func mode
     - build/pnr/7_final_{ss,tt,ff}.lib
   * - grep_engine.ss.spef, grep_engine.ff.spef
     - parasitics of the final layout
     - build/pnr/7_final.{ss,ff}.spef (flow/extract.tcl)
   * - sdc/
     - MODE.CORNER.sdc for the modes func, lanes_off and scan_shift at ss, tt and ff,
       self-contained
     - constraints/, resolved on the final layout at each corner
       (scripts/handoff_sdc.tcl)
   * - grep_engine.upf
     - power intent
     - upf/grep_engine.upf
   * - pin_map.csv, bump_map.csv
     - pin and bump positions
     - build/pnr/pin_map.csv, flow/bump_map.csv
   * - ir/
     - ir_VDD.png, ir_VDD_LANE.png, ir_VSS.png, ir_results.csv
     - the sign-off run in build/signoff (scripts/ir_results.py)

Checks of the views
===================

``make check-views-physical`` reads the physical views after ``make views``, each in
the tool or the way its user reads it, and ``make check-views-physical-bad`` shows that
every check fails on a faulty copy (tests/bad/). Both are defined in scripts/handoff.mk.

.. list-table::
   :header-rows: 1

   * - View
     - Read with
     - Compared with
     - Result
   * - grep_engine.lef
     - KLayout's LEF reader, with the kit's technology LEF and layer map
     - the GDS: outline, and every pin shape and layer; the pin map
     - agrees: 1,059 pins with 1,149 shapes
   * - grep_engine.gds
     - KLayout
     - the LEF: outline on layer 235/0, pin shapes on datatype 251, labels on
       datatype 2
     - agrees: 1,059 labels, each on a shape of its own pin
   * - 7_final_pg.v
     - scripts/check_views_physical.py
     - the DEF's components, PD_LANE group and region, and special nets
     - every instance on its domain's rail and on VSS
   * - grep_engine.upf
     - scripts/check_views_physical.py
     - the supply netlist and the DEF
     - agrees: every PD_LANE cell under a PD_LANE element, every clamp a listed cell
   * - sdc/MODE.CORNER.sdc
     - a fresh OpenROAD session on grep_engine.v, the kit's Liberty of the corner and
       the corner's SPEF, one file a session (``make check-views-timing``)
     - sign-off's worst setup and hold of the mode and corner, and the port paths in
       its reports, within 5 ps; where sign-off has no report of the corner, a flat
       session of constraints/ at the corner, port by port
     - all nine files within 0.01 ps of sign-off, 103 port paths within 0.05 ps
       (runs/handoff-timing.rst)
   * - grep_engine_{ss,tt,ff}.lib
     - OpenSTA, linked in a one-instance wrapper, under the derates of the func file
       of the view's corner
     - flat port timing at the view's corner, within 5 ps
     - every view loads and links (1,068 pins); every port within 0.4 ps
   * - pin_map.csv, doc/pin_map.csv
     - scripts/check_views_physical.py
     - the DEF's pins and routing tracks
     - agrees: 1,059 pins, each on its edge and on a track
   * - bump_map.csv
     - scripts/check_views_physical.py
     - the DEF's M9 straps and PD_LANE region, the 50 um pitch, the alternation
     - agrees: 24 bumps, each over a strap of its own net
   * - flow/power_sources.toml
     - scripts/check_views_physical.py
     - the bump map and the M9 straps
     - agrees: every feed point on a strap of its net under one of its bumps

Not read by these checks: the GDS's cells below the top. No router or top-level
floorplan has read the LEF, and the LEF carries no antenna data. DRC and LVS of the GDS
are sign-off's (the release 1.1 run passed both, with the SRAMs taken as black boxes from
their LEF pins, and ASAP7 has no LVS deck: its LVS traced metal and vias to the cells'
pins).
The UPF has not been read by a power-aware tool.

Estimates from the SRAM views
=============================

The kit's SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) come with LEF and a
typical-only Liberty view, and no layout. Every figure that rests on them is an
estimate:

- timing at every corner, in sign-off and in the three Liberty views, since the SRAM
  arcs are the typical ones at every corner, derated by 10% each way in the SDC
- power (14.9 mW of the 50.6 mW at peak is the SRAMs') and therefore the IR drops
- the GDS, in which the eleven SRAM instances are empty cells, so that the chip's GDS
  needs the real SRAM layouts merged in, and DRC and LVS covered the SRAMs only as black
  boxes

Test
====

The block has six scan chains, each within one supply and one clock. Chains 0 to 2
are the lanes (6,346 flops each), each leaving PD_LANE through its clamp, chains 3 and 4
hold the clk-domain flops on VDD (2,317 and 2,318), and chain 5 the pclk-domain flops
(88). ASAP7's scan flop has only an inverted output, so a chain with an odd number of
flops inverts, which is chain 3. build/pnr/scan_chains.txt gives these for the built
layout. Memory BIST is started over APB (CTRL.BIST_START) and tests every SRAM. For
three lanes the signature in BIST_SIGNATURE is 0xE0914E75, as model/bist.py computes it.
