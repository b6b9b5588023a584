=====================================
Hand-off timing: SDC and timing views
=====================================

The checks below ran as the views-timing step of ``make signoff`` (``make
check-views-timing``) in the release run of release 1.0 (commit ed7ee91,
runs/release-1.0.rst), after that run's sign-off, against its sign-off report. The
hand-off SDC files were written by scripts/handoff_sdc.tcl and
scripts/handoff_sdc_merge.py in the run's ``make views``, and the SPEF files by
flow/extract.tcl. The check confirmed that sign-off read the same final DEF and the same
mode constraints. The step took 679 seconds. ``make check-views-timing-bad`` ran on a
development build of the same final DEF (same checksum), with the check of commit
8f358c3, against the sign-off report of the release run of 387fed1 (same layout, same
figures).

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
     - 402.55
     - 210.64
     - 96.97
     - 45.54
   * - lanes_off
     - 403.56
     - 211.78
     - 96.97
     - 45.54

Slack against sign-off
======================

Each hand-off SDC was read in a fresh session on the hand-off netlist and SPEF, and its
worst setup at SS and hold at FF compared with sign-off's figures; every path from or to
a port in sign-off's reports of those corners (44 paths over the three modes) was timed
again. The bound is 5 ps.

.. list-table:: Fresh session on the hand-off netlist and SPEF, release run (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Sign-off
     - Difference
     - Hold FF
     - Sign-off
     - Difference
   * - func
     - 22.39
     - 22.39
     - +0.00
     - 7.59
     - 7.59
     - -0.00
   * - lanes_off
     - 56.54
     - 56.54
     - -0.00
     - 7.59
     - 7.59
     - -0.00
   * - scan_shift
     - 3,772.21
     - 3,772.20
     - +0.01
     - 7.59
     - 7.59
     - -0.00

The 44 port paths came within 0.05 ps of sign-off's reports, which give 0.1 ps. Step
lines::

  pass  func setup SS: 22.39 ps, sign-off 22.39 ps, +0.00 ps
  pass  lanes_off setup SS: 56.54 ps, sign-off 56.54 ps, -0.00 ps
  pass  scan_shift setup SS: 3772.21 ps, sign-off 3772.20 ps, +0.01 ps
  pass  scan_shift SS max scan_en -> clockgate$_4: 5788.63 ps, sign-off 5788.60 ps, +0.03 ps
  pass  func FF min paddr[8] -> u_regs.u_bridge.req_addr[8]$_DFFE_PP_: 7.59 ps, sign-off 7.60 ps, -0.01 ps
  hand-off SDC func: 16 passed, 0 failed
  hand-off SDC lanes_off: 16 passed, 0 failed
  hand-off SDC scan_shift: 24 passed, 0 failed
  timing views: 24 passed, 0 failed

Report lines, func at FF, fresh session::

  Startpoint: paddr[8] (input port clocked by pclk)
                  45.54   45.54 v input external delay
                          74.58   data arrival time
                  52.75   52.75   clock network delay (propagated)
                           7.59   slack (MET)

Hold at SS and setup at FF are not comparable, and are not judged: there the port delays
carry the other corner's arrival. The fresh sessions gave hold at SS of -82.29 ps (func,
sign-off +27.36 ps), -74.20 ps (lanes_off, +27.59 ps) and -101.15 ps (scan_shift,
+19.83 ps), on port inputs whose minimum delay holds the fast corner's early arrival
(clk in func: 210.64 ps at FF against 339.96 ps at SS), and setup at FF of 159.24 ps (func, sign-off
319.02 ps). An integrator who times this block at SS for hold, or at FF for setup, must
shift the port delays by the difference of the arrivals (doc/integration.rst, section
Timing views and corners).

Before: the router's extraction
===============================

The earlier release run of commit ab9e1bd handed off the router's own extraction, which
guesses the metal layers' resistance where the kit's LEF gives none (tools/README.rst).
Timed with it, the same check gave setup 4.22 ps (func), 7.40 ps (lanes_off) and
44.88 ps (scan_shift, the ``scan_en`` enable tree, 2,128 ps against sign-off's 2,082 ps)
below sign-off, and failed 2 of 4 comparisons::

  FAIL  lanes_off setup SS: 49.14 ps, sign-off 56.54 ps, -7.40 ps
  FAIL  scan_shift setup SS: 3727.32 ps, sign-off 3772.20 ps, -44.88 ps
  check-views-timing: 2 of 4 comparisons failed

Since commit 387fed1 the SPEF files are extracted from the final DEF by flow/extract.tcl,
with the kit's LEF, extraction rules and via resistances. On the final DEF of ab9e1bd
(the same layout) that SPEF differed from the one that sign-off extracted only in its
header (date and hierarchy divider).

Timing views
============

Each of build/pnr/7_final_{ss,tt,ff}.lib was read alone in OpenSTA 3.1.0, with a
one-instance wrapper whose ports the hand-off netlist declares, the clocks, uncertainties
and 10 fF loads of the func constraints, propagated clocks, and the global derates of the
func hand-off SDC (0.95 early, 1.05 late, on cells and nets), as a top times the block.
All three loaded and linked (1,068 pins). The views are written without port drivers, so
the flat design was timed with the func hand-off SDC less its ``set_driving_cell`` line,
and in both the ports below had a zero external delay. The bound is 5 ps.

.. list-table:: Slack at the ports, view against flat, release run (ps)
   :header-rows: 1

   * - Port, check
     - ss view
     - ss flat
     - ff view
     - ff flat
     - tt view
   * - din_tdata[0] setup
     - 1,099.89
     - 1,099.86
     - 1,080.41
     - 1,080.36
     - 1,090.06
   * - din_tdata[0] hold
     - -240.77
     - -240.76
     - -174.57
     - -174.52
     - -196.53
   * - paddr[0] setup
     - 9,672.13
     - 9,672.13
     - 9,692.46
     - 9,692.46
     - 9,685.41
   * - hit_tdata[0] max
     - 361.68
     - 362.06
     - 633.12
     - 633.46
     - 535.50
   * - hit_tdata[0] min
     - 498.76
     - 499.07
     - 280.28
     - 280.22
     - 359.82
   * - prdata[0] max
     - 9,451.47
     - 9,451.56
     - 9,573.67
     - 9,573.74
     - 9,529.83

Every port comes within 0.4 ps (worst: ``hit_tdata[0]`` max at ss, -0.38 ps). The views
carry no derate of their own: without the derates (the check until commit 8f358c3, and
the faulty input below) the clock-to-output arcs read 6 to 29 ps faster than the flat
design, 390.64 against 362.06 ps on ``hit_tdata[0]`` at ss: the view's arrival of
579.36 ps times the 1.05 late derate is 608.3 ps, and the flat arrival is 607.94 ps. That difference had been put down to the view's load axis; the derated
comparison shows it was the derate. With ideal clocks OpenSTA takes the view's clock
tree delay off every arc ("macro clock tree delay"), so a top must time the views with
propagated clocks.

Faulty inputs
=============

``make check-views-timing-bad`` (development build of the same final DEF) gave::

  the SDC check refused tests/bad/apb_hold_early.awk, as it must:
  FAIL  lanes_off hold FF: -42.41 ps, sign-off 7.59 ps, -50.00 ps
  the view check refused tests/bad/view_without_hit_arcs.awk, as it must:
  FAIL  ss view hit_tdata[0] max: no arc
  the view check refused tests/bad/view_derates_unity.awk, as it must:
  FAIL  ss view hit_tdata[0] max: 390.64 ps, flat 362.06 ps, +28.58 ps

Open
====

- The hand-off SDC is one file per mode; it gives sign-off's slack for setup at SS and
  hold at FF only (above).
- The views carry no derate of their own; a top that times them without the hand-off
  SDC's derates sees up to 29 ps more margin on the hit and APB read outputs than the
  block has. None of the four port paths that the check times passes an SRAM, whose
  delays carry 10% in the block's constraints; ports whose paths do, if any, were not
  checked.
- The typical view has no flat timing to compare with, since no TT parasitics are
  written; it was only loaded and read.
