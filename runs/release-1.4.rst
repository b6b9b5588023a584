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

The clean-checkout ``make signoff`` of commit 89d3cc1 started on 2026-12-25 at 01:38
UTC and had not ended when this record was written. The figures below are those of the
two recording runs, the base's on the tree of 4b7801a and the change's on that of
339537c, whose layouts have the same final DEFs as that run's (base md5 d497800e,
checked by its base-def step).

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
