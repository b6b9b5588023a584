=====================================
Hand-off timing: SDC and timing views
=====================================

The checks below ran with ``make check-views-timing`` and ``make check-views-timing-bad``
on the build of release 1.0 (commit ab9e1bd, runs/release-1.0.rst), right after its
``make signoff``, against that run's sign-off report. The hand-off SDC files were
written by scripts/handoff_sdc.tcl and scripts/handoff_sdc_merge.py in the run's ``make
views``. The check confirmed that sign-off read the same final DEF and the same mode
constraints. The target took 6 minutes 29 seconds.

Each mode's constraints were read in openroad 26Q2, one corner a session, on the final
netlist, the kit's Liberty of the corner, the two SRAM views and the corner's SPEF, with
``::clock_tree_built`` set. Every port delay that constraints/ports.sdc gives against a
reference register was written as a number against its clock: the budget plus the slow
corner's late arrival for ``-max``, and the fast corner's early arrival for ``-min``. The
files hold no source, proc, variable or absolute path.

.. list-table:: Clock arrival folded into the port delays (ps)
   :header-rows: 1

   * - Mode
     - clk, ss late (-max)
     - clk, ff early (-min)
     - pclk, ss late (-max)
     - pclk, ff early (-min)
   * - func, scan_shift
     - 396.07
     - 203.74
     - 96.41
     - 44.60
   * - lanes_off
     - 393.59
     - 204.63
     - 96.41
     - 44.60

Slack against sign-off
======================

Each hand-off SDC was read in a fresh session on the hand-off netlist and SPEF, and its
worst setup at SS and hold at FF compared with sign-off's figures; every path from or to
a port in sign-off's reports of those corners was timed again. Sign-off figures are the release run's.

.. list-table:: Fresh session on the hand-off netlist and SPEF (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Sign-off
     - Difference
     - Hold FF
     - Sign-off
     - Difference
   * - func
     - 18.17
     - 22.39
     - -4.22
     - 7.99
     - 7.59
     - +0.40
   * - lanes_off
     - 49.14
     - 56.54
     - -7.40
     - 7.99
     - 7.59
     - +0.40
   * - scan_shift
     - 3,727.32
     - 3,772.2
     - -44.9
     - 7.99
     - 7.6
     - +0.4

The port paths of the func and lanes_off reports came within 4 ps (worst ``prdata[0]``
at SS, -3.94 ps; ``paddr`` hold paths at FF within 0.5 ps). The check fails on lanes_off
setup (-7.40 ps) and on scan_shift setup (-44.88 ps, the ``scan_en`` paths), both on the
pessimistic side, so ``make check-views-timing`` ends with 2 of 4 comparisons failed::

  FAIL  lanes_off setup SS: 49.14 ps, sign-off 56.54 ps, -7.40 ps
  FAIL  scan_shift setup SS: 3727.32 ps, sign-off 3772.20 ps, -44.88 ps
  check-views-timing: 2 of 4 comparisons failed

This stays open. Closing it needs the flow's final extraction to match sign-off's, which
was not tried in this release.

The differences come from the parasitics, not from the constraints. The hand-off SPEF is
the flow's own extraction, and sign-off extracts the layout again. On the same worst
lanes_off path (``u_merger.hit_count[2]`` to ``hit_count[31]``) the hand-off SPEF gives
a launch clock 8 ps earlier and a data path 8 ps longer; the first clock net
(``clknet_0_clk``) has 16.9 fF there against 18.7 fF in sign-off's SPEF, and scan_en's
enable tree takes 2,128 ps against 2,082 ps. Read on sign-off's own database and
parasitics (those of sign-off 3, on the same layout, read once by hand), the same hand-off
SDC gives sign-off's slack:

.. list-table:: Hand-off SDC on sign-off's database and SPEF (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Sign-off
     - Hold FF
     - Sign-off
   * - func
     - 22.39
     - 22.39
     - 6.65
     - 7.59
   * - lanes_off
     - 56.54
     - 56.54
     - 6.65
     - 7.59
   * - scan_shift
     - 3,773.17
     - 3,772.2
     - 6.65
     - 7.6

The remaining 1 ps is the reference arrival, which the generator took from the hand-off
SPEF (pclk at FF: 44.60 ps against 45.5 ps in sign-off's report).

Report lines, func at FF, fresh session::

  Startpoint: paddr[4] (input port clocked by pclk)
                    44.60   44.60 v input external delay
                          75.01   data arrival time
                  52.78   52.78   clock network delay (propagated)
                           7.99   slack (MET)

Hold at SS and setup at FF are not comparable: there the port delays carry the other
corner's arrival. The fresh sessions gave -81.79 ps of hold at SS in func (sign-off
+27.36 ps), on port inputs whose minimum delay holds the fast corner's arrival, and
156.89 ps of setup at FF (sign-off 319.02 ps). The worst hold path at SS starts at
``scan_in[1]``.

Timing views
============

Each of build/pnr/7_final_{ss,tt,ff}.lib was read alone in OpenSTA 3.1.0, with a
one-instance wrapper whose ports the hand-off netlist declares, the clocks, uncertainties
and 10 fF loads of the func constraints, and propagated clocks. All three loaded and
linked (1,068 pins). The views are written without port drivers, so the flat design was
timed with the func hand-off SDC less its ``set_driving_cell`` line, and in both the
ports below had a zero external delay.

.. list-table:: Slack at the ports, view against flat (ps)
   :header-rows: 1

   * - Port, check
     - ss view
     - ss flat
     - ff view
     - ff flat
     - tt view
   * - din_tdata[0] setup
     - 1,088.59
     - 1,088.60
     - 1,071.93
     - 1,071.89
     - 1,080.43
   * - din_tdata[0] hold
     - -227.89
     - -227.93
     - -165.47
     - -165.43
     - -186.26
   * - paddr[0] setup
     - 9,670.01
     - 9,670.00
     - 9,691.75
     - 9,691.75
     - 9,684.31
   * - hit_tdata[0] max
     - 393.84
     - 365.36
     - 653.83
     - 638.38
     - 560.12
   * - prdata[0] max
     - 9,459.39
     - 9,447.44
     - 9,577.98
     - 9,571.95
     - 9,535.38

Input checks agree within 0.05 ps. The clock-to-output arcs are 6 to 28 ps faster than
the flat design (576 ps against 605 ps for ``hit_tdata[0]`` at SS), because the view's
tables index the load at 0.78, 23 and 46 fF and the 10 fF load falls between. With
ideal clocks OpenSTA takes the view's clock tree delay (279 ps at SS) off every arc
("macro clock tree delay"), so a top must time the views with propagated clocks. The
check holds views and flat timing to 40 ps.

Faulty inputs
=============

``make check-views-timing-bad`` gave::

  the SDC check refused tests/bad/apb_hold_early.awk, as it must:
  FAIL  lanes_off hold FF: -42.01 ps, sign-off 7.59 ps, -49.60 ps
  the view check refused tests/bad/view_without_hit_arcs.awk, as it must:
  FAIL  ss view hit_tdata[0] max: no arc

Open
====

- ``make check-views-timing`` fails until the hand-off SPEF matches sign-off's
  extraction to within 5 ps on lanes_off setup, and until build/signoff/grep_engine holds
  a sign-off run of the current scan_shift constraints.
- The typical view has no flat timing to compare with, since no TT parasitics are
  written; it was only loaded and read.
