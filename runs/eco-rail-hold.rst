=====================================
RAIL_HOLD metal change on release 1.4
=====================================

Metal revision 1 makes ECO_CTRL bit 0 the RAIL_HOLD bit (doc/interface.rst, sections
Registers and Power) and sets REVISION's bit 0. ``make eco-finish`` runs
eco/rail_hold.tcl on the base's final database (build/pnr/7_final.odb, DEF md5
d497800e, which ``make check-base-def`` holds it to) and writes the change's database,
DEF, netlists and scan report in build/eco/pnr. The script took 21 s and gave the same
DEF (md5 8cc039b2) in each of its runs.

What was rewired
================

The RTL change ANDs the registered idle condition's next state with the inverted bit.
The script takes the inverted bit from the QN pin of ``u_regs.u_engine.eco_ctrl[0]``,
so one spare gate does the change. It queries the free AND2 spares whose power pin is
on VDD, since both registers are always-on (review aa5), and takes the nearest to the
middle of ``all_idle``, ``eco_ctrl[0]`` and the driver of ``all_idle``'s next state::

  eco: spare_vdd_4_1_and2_0 (AND2x2_ASAP7_75t_L, VDD) taken, 18.2 um from the target
  eco: REVISION bit 0 now driven by u_regs.u_engine.g_revision\[0\].u_tie.u_high
  eco: hold slack at all_idle D before routing: 62.739349
  eco: 6 nets rewired: _00113_ _10618_ _10700_ _14237_ rail_hold_idle_next spare_vdd_4_1_low

.. list-table:: Nets rewired by the change
   :header-rows: 1

   * - Net
     - Change
   * - ``_10618_``, next state of ``all_idle``
     - drives the spare's A instead of ``all_idle``'s D
   * - ``_00113_``, QN of ``eco_ctrl[0]``
     - also drives the spare's B; it carries a scan link as before
   * - ``rail_hold_idle_next``
     - new net from the spare's Y to ``all_idle``'s D
   * - ``spare_vdd_4_1_low``
     - the cluster's tie-low loses the spare's two inputs
   * - ``_10700_``, REVISION bit 0
     - driven by the tie-high ``u_high`` instead of the tie-low ``u_low``
   * - ``_14237_``
     - the open net of ``u_high`` moves to ``u_low``, so each tie keeps a net

No cell was added, removed, resized or moved, fill included: the script compares every
cell's master, place and status with the start and stops otherwise. The hold slack at
``all_idle``'s D before routing was 62.7 ps at FF, above the 10 ps under which the
script puts a spare buffer in series (review aa4), so no buffer was taken. The touched
nets' wires were destroyed and routed again by incremental global and detailed routing,
with no violation.

Nets that moved
===============

``make eco-rerouted-nets`` compares the wiring of every net in the two final DEFs::

  rerouted _00113_
  rerouted _10618_
  rerouted _10700_
  rerouted spare_vdd_4_1_low
  added rail_hold_idle_next
  4 nets rerouted, 1 added, 0 removed, of 90659

The router moved no net that the script did not touch, and no clock net. ``_14237_`` has
one pin and no wire. Sign-off's frozen check of the dry run counted 5 nets rerouted
and no cell added, removed, resized or moved, and every kept item (ports, pins, pin
order, outline, placement, clock tree, base layers) unchanged. The change's goal on
nets rerouted is therefore the six nets that the script rewires (review AA2).

Timing of the new path
======================

On the router's own extraction after the change, ``all_idle``'s D has 268.2 ps of setup
slack at SS (from a lane's ``prefetch_read`` through the idle cone and the spare) and
52.4 ps of hold slack at FF (from ``eco_ctrl[0]``). The worst setup and hold slack of
the whole layout, +15.8 and +5.1 ps on that extraction, are the base's.

Sign-off
========

``signoff run signoff/grep_engine_metal.toml --record`` on the change's layout (tree of
commit 339537c, the record written in 89d3cc1) gave SIGNOFF PASS with 29 checks passed
and antenna, rebuilt, levels, faults and record not applicable. Equivalence ran against
the synthesis of the patched RTL, and the rtl check against the patched RTL. The bench,
coverage and mutants ran on the patched copy's bench (runs/eco-rail-hold-bench.rst).

.. list-table:: The change against the base, both sign-off runs
   :header-rows: 1

   * - Figure
     - Base (DEF d497800e)
     - Change (DEF 8cc039b2)
   * - setup at SS: func / lanes_off / scan_shift (ps)
     - +20.9 / +57.5 / +4,158.2
     - +20.9 / +57.5 / +4,158.7
   * - hold at FF: func / lanes_off / scan_shift (ps)
     - +0.7 / +2.6 / +0.7
     - +0.7 / +2.6 / +0.7
   * - port skew of ``clk`` at SS
     - 26.9 ps
     - 26.9 ps
   * - power over the peak window
     - 45.46 mW
     - 45.46 mW
   * - worst static drop (VDD)
     - 1.09%
     - 1.09%
   * - utilization, standard cell area
     - 52.33%, 15,982.1 um2
     - 52.33%, 15,982.1 um2
   * - synthesized cells (of each configuration's own RTL)
     - 75,359
     - 75,267
   * - cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 6)
     - not applicable
     - 5
   * - coverage of lines / branches
     - 99.74% / 98.84%
     - 99.74% / 98.84%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - lane rate (bytes per cycle)
     - 6.329
     - 6.329

The worst hold path of both, +0.7 ps at FF, runs from the port ``scan_in[4]`` to the
first flop of its chain and is not touched by the change. The patched RTL's own
synthesis has 92 fewer cells than the base RTL's (75,267 against 75,359). Synthesis maps
the flat netlist as a whole, and the two unit estimates of the release run of 89d3cc1
differ in units that the change does not touch (probe_unit +5, hit_merger -7, mbist +10,
din_stage -2). Sign-off reads that netlist for the size and equivalence checks only; the
change's layout netlist is the base's with the rewiring above.
