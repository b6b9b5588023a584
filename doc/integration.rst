=================
Integration notes
=================

``grep_engine`` is delivered as one flat hard block in ASAP7 with three supplies. This
document gives the chip integrator what the block needs from its surroundings and
where each hand-off view comes from. The ports and their protocols are specified in
doc/interface.rst.

Outline
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 278.64 x 185.76 um (51,760 um2), frozen with the RTL
   * - core
     - inset 2.16 um on every side, 49,773 um2
   * - PD_LANE
     - x 2.16 to 229.72 um, y 62.37 to 183.60 um, against the north edge
   * - signal layers
     - M1 to M7
   * - power layers
     - M8 and M9 carry only power; VDD, VDD_LANE and VSS straps on M9 under the bumps

The outline is computed by flow/floorplan.tcl from the synthesized area, scan, the
clock tree and repair, and the hold buffers in front of the macros, for 52% final
utilization, and is then held by ``DIE_HEIGHT`` in flow/flow.mk.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``clk``, ``rst_n``, data in (``din_*``), fetch requests (``fetch_*``)
   * - east
     - hits (``hit_*``), APB (``pclk``, ``presetn``, ``p*``), ``rail_req``,
       ``rail_ack``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south
     - ``pt_in[271:0]``
   * - north
     - ``pt_out[271:0]``, bit i at the same x as ``pt_in[i]``

Horizontal pins are on M4 and M6 and vertical pins on M5 and M7. doc/pin_map.csv
gives each pin's edge, layer and position on the final layout of sign-off 3. It is
written by flow/pin_map.py from the final DEF, and ``make views`` writes it again into
build/handoff/.

Power
=====

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Contents
   * - VDD
     - PD_TOP
     - everything outside the lanes, the clamps, the lane clock gates, the summary banks
   * - VDD_LANE
     - PD_LANE
     - the lanes and their history SRAMs; switched off at its regulator by the power
       manager
   * - VSS
     - shared
     - joined in metal across the PD_LANE boundary

Bumps stand on a 50 um grid over the block, with VSS alternating with power, and the
power bumps over PD_LANE carry VDD_LANE. flow/bump_map.csv lists each bump's centre and
net, and flow/power_sources.toml the feed points that sign-off's IR check uses. Both
files are written by flow/pdn.tcl. The power intent is upf/grep_engine.upf.

The power manager must follow the rail handshake of doc/interface.rst: it raises
VDD_LANE and then ``rail_ack`` after ``rail_req`` rises, and drops ``rail_ack`` after
the rail is off once ``rail_req`` falls. ``rail_ack`` may change at any time relative to
``clk``.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other. Both must
run while either reset is asserted. ``rst_n`` and ``presetn`` each need at least 60 ns
low. In scan shift both clock ports run at 100 MHz with ``scan_en`` and ``test_mode``
high.

Port budgets count from the mean clock arrival at the block's registers, as the SDC
states with sign-off's ``at_mean_arrival``. The block's clock insertion delay is
reported in the runs/ records of the last layout.

Constraints
===========

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Case analysis
   * - func
     - constraints/func.sdc
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - lanes_off
     - constraints/lanes_off.sdc
     - as func, and the lane clamps closed and the lane clock gates off
   * - scan_shift
     - constraints/scan_shift.sdc
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns

The three files source constraints/clocks.sdc, constraints/ports.sdc and
constraints/crossings.sdc. With ``set ::views 1`` the port driving cells are left out,
which is how the block's timing views are written.

Hand-off views
==============

``make views`` rebuilds the block from its sources and collects the views in
build/handoff/.

.. list-table::
   :header-rows: 1

   * - View
     - Source
   * - GDS
     - the final layout, cells merged from the kit's GDS by flow/gds.py
   * - netlist
     - the final layout's Verilog
   * - SPEF
     - extracted per corner (slow and fast)
   * - LEF
     - an abstract of the final layout
   * - Liberty
     - one timing view per corner, each written in a session with only that corner
       loaded
   * - SDC
     - constraints/ for every mode
   * - UPF, pin map, bump map
     - upf/grep_engine.upf, build/handoff/pin_map.csv, flow/bump_map.csv

Test
====

The block has ``LANES + 3`` scan chains (six with three lanes). Chains 0 to 2 are the
lanes, each within PD_LANE and leaving through its clamp. Chains 3 and 4 hold the
clk-domain flops on VDD, and chain 5 the pclk-domain flops. ASAP7's scan flop has only
an inverted output, so a chain inverts when it holds an odd number of flops. The
layout writes each chain's length and inversion to build/pnr/scan_chains.txt.

Memory BIST is started over APB (CTRL.BIST_START) and tests every macro. Software
compares BIST_SIGNATURE with the value that model/bist.py computes, which for three
lanes is 0xE0914E75.
