=====================================
Hand-off timing: SDC and timing views
=====================================

Release 1.0 handed off one SDC per mode, joined from a slow and a fast session: its
``-max`` port delays held the ss clock arrival and its ``-min`` delays the ff one. The
files were exact for setup at SS and hold at FF only. Read at SS, every input hold path
saw the fast corner's earlier arrival (clk in func: 210.64 ps at FF against 339.96 ps at
SS) and showed misses that the block does not have, down to -101.15 ps in scan_shift.
The tt Liberty view was handed off with no constraints of its corner.

The hand-off SDC is now one file per mode and corner, sdc/MODE.CORNER.sdc, nine files.
scripts/handoff_sdc.tcl writes each in a session with the corner's libraries and the
parasitics of that corner's Liberty view (the ss SPEF at tt), with the corner's late
arrival in every ``-max`` delay and its early arrival in every ``-min`` delay. The join
(scripts/handoff_sdc_merge.py) is removed, and ``make views`` deletes the per-mode
files. Each Liberty view is timed under the derates of the func file of its own corner.

Check
=====

``make check-views-timing`` reads each of the nine files in a fresh openroad session on
the hand-off netlist, the kit's Liberty of the corner and the corner's SPEF. Worst setup
and hold, and every path from or to a port in sign-off's setup and hold reports of that
mode and corner, must come within 5 ps of the sign-off run. The check first confirms
that sign-off read the same final DEF and the same mode constraints. Where sign-off has
no report of a mode and corner, the reference is a flat session of constraints/MODE.sdc
at that corner, and the worst slack through every input and output port (2,112 slacks)
is compared as well. The sessions run three at a time with four threads each.

Release 1.1 revises the lane's copy engine, so the layout is new (final DEF checksum
ed99f1dc) and every figure of the step was taken again. The release 1.1 run (commit
ecc453d, runs/release-1.1.rst) ran the step from a clean checkout after its own sign-off
run, which has setup and hold reports of every mode at SS, TT and FF, so no flat session
was needed. The fifteen sessions took 639 seconds on a shared machine, and all ten
comparisons passed.

.. list-table:: Hand-off files against sign-off (ps), make check-views-timing, release 1.1 run of ecc453d
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
     - Port paths
     - Largest difference
   * - func
     - ss
     - 35.26
     - 35.26
     - 26.42
     - 26.42
     - 5
     - -0.04
   * - func
     - tt
     - 290.62
     - 290.62
     - 14.57
     - 14.57
     - 11
     - -0.05
   * - func
     - ff
     - 340.39
     - 340.39
     - 6.82
     - 6.82
     - 13
     - -0.05
   * - lanes_off
     - ss
     - 47.78
     - 47.78
     - 28.51
     - 28.51
     - 5
     - -0.04
   * - lanes_off
     - tt
     - 289.62
     - 289.62
     - 15.28
     - 15.28
     - 11
     - -0.05
   * - lanes_off
     - ff
     - 340.35
     - 340.36
     - 7.79
     - 7.79
     - 11
     - -0.05
   * - scan_shift
     - ss
     - 3,786.16
     - 3,786.15
     - 26.42
     - 26.42
     - 15
     - -0.05
   * - scan_shift
     - tt
     - 4,509.28
     - 4,509.28
     - 14.57
     - 14.57
     - 15
     - -0.05
   * - scan_shift
     - ff
     - 4,903.47
     - 4,903.47
     - 6.82
     - 6.82
     - 17
     - -0.04

Step lines::

  pass  func hold SS: 26.42 ps, sign-off 26.42 ps, +0.00 ps
  pass  func setup TT: 290.62 ps, sign-off 290.62 ps, -0.00 ps
  pass  scan_shift SS setup scan_en -> g_lane[1].u_lane/clockgate$_131: 3807.65 ps, sign-off 3807.70 ps, -0.05 ps
  pass  func FF hold din_tdata[163] -> u_din.in_data[163]$_DFF_P_: 6.82 ps, sign-off 6.80 ps, +0.02 ps
  hand-off SDC func SS: 9 passed, 0 failed, largest port-path difference -0.04 ps (setup u_regs.u_bridge.prdata[31]$_DFFE_PP_ -> prdata[31])
  hand-off SDC scan_shift FF: 21 passed, 0 failed, largest port-path difference -0.04 ps (hold din_tdata[53] -> u_din.in_data[53]$_DFF_P_)
  timing views: 24 passed, 0 failed

The 103 port paths came within 0.05 ps of sign-off's reports, which give 0.1 ps. The
worst hold at FF in func and scan_shift is now the input path from ``din_tdata[163]``
(6.82 ps), where release 1.0.1 had the APB input ``paddr[8]`` (7.59 ps), and sign-off
reports the same paths. Report lines, func at SS, fresh session on func.ss.sdc::

  Startpoint: g_lane[2].u_lane/u_matcher.fifo_data[0][3]$_DFFE_PP_
  Endpoint: g_lane[2].u_lane/u_matcher.in_index[0]$_DFFE_PP_
                   316.35  316.35   clock network delay (propagated)
                           371.16   data arrival time
                   373.71  373.71   clock network delay (propagated)
                            26.42   slack (MET)

Earlier runs
============

The check ran first on 2026-12-23 on a development build of release 1.0.1's layout
(final DEF checksum 62893f23, as in release 1.0), against a whole sign-off run of the
same DEF and mode constraints (without ``--release``). Its fifteen sessions took 335
seconds, against 679 seconds for release 1.0's step. The release 1.0.1 run (commit
18c3c36, runs/release-1.0.1.rst) repeated the step from a clean checkout in 514 seconds
with the same figures: the nine files within 0.01 ps of sign-off's worst slack (func
setup 22.39 ps at SS, hold 7.59 ps at FF in every mode) and 142 port paths within
0.05 ps.

Flat reference
==============

The flat branch ran on the development build of release 1.0.1's layout with
``HANDOFF_SIGNOFF=none``, which leaves every mode and corner without a sign-off report
(22:10 to 22:17 UTC, same working tree). All nine comparisons passed. Worst setup and
hold came within 0.01 ps of the flat session, and each of the 2,109 timed port slacks of
every file within 0.01 ps. Three ports (``rst_n``, ``presetn``, ``rail_ack``) have no
hold check in either session. The flat branch was not run on release 1.1's layout.

Before and after
================

On release 1.0's layout, which release 1.0.1 kept, the release 1.0 run timed the
per-mode files at the other corner as well, without judging it. The same checks on the
per-corner files of release 1.0.1:

.. list-table:: Slack at the corner that the per-mode file did not fit (ps)
   :header-rows: 1

   * - Mode, check
     - Per-mode file, release run
     - Per-corner file
     - Sign-off
   * - func, hold SS
     - -82.29
     - 27.36
     - 27.36
   * - lanes_off, hold SS
     - -74.20
     - 27.59
     - 27.59
   * - scan_shift, hold SS
     - -101.15
     - 19.83
     - 19.83
   * - func, setup FF
     - 159.24
     - 319.02
     - 319.02

The tt files had no counterpart before.

Timing views
============

Each of build/pnr/7_final_{ss,tt,ff}.lib was read alone in OpenSTA 3.1.0, with a
one-instance wrapper whose ports the hand-off netlist declares, the clocks,
uncertainties and 10 fF loads of the func constraints, propagated clocks, and the global
derates of func.CORNER.sdc of the view's corner (0.95 early, 1.05 late, on cells and
nets, the same in every file). The views are written without port drivers, so the flat
design was timed at each corner with that corner's func file less its
``set_driving_cell`` line, and in both the ports below had a zero external delay. The
typical view is compared too, with the flat design at tt on the ss SPEF. The bound
is 5 ps.

.. list-table:: Slack at the ports, view against flat (ps), release 1.1 run
   :header-rows: 1

   * - Port, check
     - ss view
     - ss flat
     - tt view
     - tt flat
     - ff view
     - ff flat
   * - din_tdata[0] setup
     - 1,092.22
     - 1,092.26
     - 1,084.15
     - 1,084.18
     - 1,076.77
     - 1,076.82
   * - din_tdata[0] hold
     - -224.80
     - -224.87
     - -187.13
     - -187.17
     - -169.63
     - -169.68
   * - paddr[0] setup
     - 9,658.82
     - 9,658.83
     - 9,681.47
     - 9,681.50
     - 9,692.49
     - 9,692.48
   * - paddr[0] hold
     - -29.82
     - -29.81
     - -30.39
     - -30.38
     - -34.19
     - -34.18
   * - hit_tdata[0] max
     - 452.54
     - 452.91
     - 594.24
     - 594.42
     - 674.35
     - 674.55
   * - hit_tdata[0] min
     - 431.61
     - 431.94
     - 314.45
     - 314.45
     - 247.27
     - 247.30
   * - prdata[0] max
     - 9,405.54
     - 9,405.82
     - 9,497.83
     - 9,497.92
     - 9,549.58
     - 9,549.68
   * - prdata[0] min
     - 233.34
     - 233.36
     - 161.19
     - 161.22
     - 119.85
     - 119.84

Every port comes within 0.4 ps (worst: ``hit_tdata[0]`` max at ss, -0.37 ps), against
0.52 ps on release 1.0.1's views. With ideal clocks OpenSTA takes the view's clock tree
delay off every arc ("macro clock tree delay"), so a top must time the views with
propagated clocks.

The derates matter on the outputs. The release run's three views were also timed by
hand, outside ``make signoff``, with every global derate of the func file set to 1.00 (as
tests/bad/view_derates_unity.awk sets them), and compared with the step's flat port
logs. The inputs still agreed within 0.07 ps, but every output slack came out 6.84 to
24.27 ps high::

  FAIL  ss view hit_tdata[0] max: 477.18 ps, flat 452.91 ps, +24.27 ps
  FAIL  tt view hit_tdata[0] max: 612.13 ps, flat 594.42 ps, +17.71 ps
  FAIL  ff view prdata[0] max: 9556.74 ps, flat 9549.68 ps, +7.06 ps

On release 1.0.1's views the clock-to-output arcs read 6 to 29 ps fast in the same way,
and the check compared the views without derates until commit 8f358c3.

Faulty inputs
=============

``make check-views-timing-bad`` is not part of ``make signoff`` and was not run on
release 1.1's layout. It ran on the development build of release 1.0.1's layout, against
its sign-off run (22:37 to 22:40 UTC, 155 seconds), and refused all four faulty inputs. The new one
(tests/bad/input_min_from_ff.awk) is func.ss.sdc with every input's ``-min`` delay
taken from func.ff.sdc, which is what the per-mode file held::

  the SDC check refused tests/bad/apb_hold_early.awk, as it must:
  FAIL  lanes_off hold FF: -42.41 ps, sign-off 7.59 ps, -50.00 ps
  the SDC check refused tests/bad/input_min_from_ff.awk, as it must:
  FAIL  func hold SS: -82.29 ps, sign-off 27.36 ps, -109.65 ps
  FAIL  func SS hold paddr[8] -> u_regs.u_bridge.req_addr[8]$_DFFE_PP_: -1.59 ps, sign-off 31.00 ps, -32.59 ps
  the view check refused tests/bad/view_without_hit_arcs.awk, as it must:
  FAIL  ss view hit_tdata[0] max: no arc
  the view check refused tests/bad/view_derates_unity.awk, as it must:
  FAIL  ss view hit_tdata[0] max: 390.64 ps, flat 362.06 ps, +28.58 ps

The same target with ``HANDOFF_SIGNOFF=none`` (22:18 UTC) refused both faulty SDC files
against the flat sessions, port by port::

  FAIL  lanes_off hold FF: -42.41 ps, flat 7.60 ps, -50.01 ps
  FAIL  func hold SS: -82.29 ps, flat 27.36 ps, -109.65 ps
  FAIL  func SS hold din_tdata[0]: -42.54 ps, flat 86.78 ps, -129.32 ps

That run then stopped at its own summary line, which piped a long list into ``head``
and failed on the broken pipe, so its view checks did not run. The line now uses awk,
and the run against sign-off above passed through it.

Before: the router's extraction
===============================

The release run of commit ab9e1bd handed off the router's own extraction, which guesses
the metal layers' resistance where the kit's LEF gives none (tools/README.rst). Timed
with it, the per-mode files gave setup 4.22 ps (func), 7.40 ps (lanes_off) and 44.88 ps
(scan_shift, the ``scan_en`` enable tree) below sign-off, and failed 2 of 4
comparisons. Since commit 387fed1 the SPEF files are extracted from the final DEF by
flow/extract.tcl, with the kit's LEF, extraction rules and via resistances.

Open
====

- In the step, sign-off's reports hold 5 to 17 port paths per mode and corner in
  release 1.1, and only these ports are compared. Every port was compared only in the
  development run on release 1.0.1's layout, against the flat sessions above.
- The tt file's clock arrivals and the tt view come from the ss SPEF, since the kit has
  one set of extraction rules. No typical extraction was compared.
- The SRAM views are typical only, so every figure here, at every corner, is an
  estimate.
- The views carry no derate of their own. A top that times them without the hand-off
  SDC's derates sees up to 24 ps more margin on the hit and APB read outputs than the
  block has. None of the four port paths that the view check times passes an SRAM.
