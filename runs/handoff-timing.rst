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

The check ran first on 2026-12-23 on a development build of the release layout, against
a whole sign-off run of the same DEF and mode constraints (without ``--release``), which
has setup and hold reports of every mode at SS, TT and FF, so no flat session was
needed. The fifteen sessions of the step (nine files, three flat port timings, three
views) took 335 seconds, against 679 seconds for release 1.0's step, on a shared
machine. The release 1.0.1 run (commit 18c3c36, runs/release-1.0.1.rst) repeated the
step from a clean checkout, after its own sign-off run, in 514 seconds, and gave the
figures below in every digit. The final DEF has checksum 62893f23 in both, as in
release 1.0. All ten comparisons passed.

.. list-table:: Hand-off files against sign-off (ps), make check-views-timing, release 1.0.1 run of 18c3c36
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
     - 22.39
     - 22.39
     - 27.36
     - 27.36
     - 10
     - -0.05
   * - func
     - tt
     - 260.59
     - 260.60
     - 14.40
     - 14.40
     - 14
     - +0.05
   * - func
     - ff
     - 319.02
     - 319.02
     - 7.59
     - 7.59
     - 17
     - +0.05
   * - lanes_off
     - ss
     - 56.54
     - 56.54
     - 27.59
     - 27.59
     - 10
     - -0.05
   * - lanes_off
     - tt
     - 261.56
     - 261.56
     - 15.23
     - 15.23
     - 14
     - +0.05
   * - lanes_off
     - ff
     - 320.20
     - 320.20
     - 7.59
     - 7.59
     - 17
     - +0.05
   * - scan_shift
     - ss
     - 3,772.21
     - 3,772.20
     - 19.83
     - 19.83
     - 20
     - +0.05
   * - scan_shift
     - tt
     - 4,505.09
     - 4,505.10
     - 12.32
     - 12.32
     - 20
     - -0.05
   * - scan_shift
     - ff
     - 4,910.43
     - 4,910.43
     - 7.59
     - 7.59
     - 20
     - +0.05

Step lines::

  pass  func hold SS: 27.36 ps, sign-off 27.36 ps, +0.00 ps
  pass  func setup TT: 260.59 ps, sign-off 260.60 ps, -0.01 ps
  pass  scan_shift TT setup scan_en -> clockgate$_2: 5841.46 ps, sign-off 5841.50 ps, -0.04 ps
  pass  lanes_off FF hold paddr[8] -> u_regs.u_bridge.req_addr[8]$_DFFE_PP_: 7.59 ps, sign-off 7.60 ps, -0.01 ps
  hand-off SDC func SS: 14 passed, 0 failed, largest port-path difference -0.05 ps (setup u_regs.u_bridge.prdata[3]$_DFFE_PP_ -> prdata[3])
  hand-off SDC scan_shift TT: 24 passed, 0 failed, largest port-path difference -0.05 ps (setup scan_en -> g_lane[1].u_lane/u_matcher.fifo_data[1][38]$_DFFE_PP_)
  timing views: 24 passed, 0 failed

The 142 port paths came within 0.05 ps of sign-off's reports, which give 0.1 ps. The
worst hold at SS is now a register path in every mode, as in sign-off. Report lines,
func at SS, fresh session on func.ss.sdc::

  Startpoint: g_lane[2].u_lane/u_input_buffer.beat_store[10][78]$_DFFE_PP_
  Endpoint: g_lane[2].u_lane/u_input_buffer.beat_store[10][207]$_DFFE_PP_
                   341.10  341.10   clock network delay (propagated)
                           397.30   data arrival time
                   403.30  403.30   clock network delay (propagated)
                            27.36   slack (MET)

Flat reference
==============

The flat branch ran on the same build with ``HANDOFF_SIGNOFF=none``, which leaves every
mode and corner without a sign-off report (22:10 to 22:17 UTC, same working tree). All
nine comparisons passed. Worst setup and hold came within 0.01 ps of the flat session,
and each of the 2,109 timed port slacks of every file within 0.01 ps. Three ports
(``rst_n``, ``presetn``, ``rail_ack``) have no hold check in either session.

Before and after
================

The release run timed the per-mode files at the other corner as well, without judging
it. The same checks on the per-corner files:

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
typical view is now compared too, with the flat design at tt on the ss SPEF. The bound
is 5 ps.

.. list-table:: Slack at the ports, view against flat (ps)
   :header-rows: 1

   * - Port, check
     - ss view
     - ss flat
     - tt view
     - tt flat
     - ff view
     - ff flat
   * - din_tdata[0] setup
     - 1,099.89
     - 1,099.86
     - 1,090.06
     - 1,090.03
     - 1,080.41
     - 1,080.36
   * - din_tdata[0] hold
     - -240.77
     - -240.76
     - -196.53
     - -196.51
     - -174.57
     - -174.52
   * - paddr[0] setup
     - 9,672.13
     - 9,672.13
     - 9,685.41
     - 9,685.42
     - 9,692.46
     - 9,692.46
   * - paddr[0] hold
     - -32.27
     - -32.27
     - -29.39
     - -29.41
     - -30.94
     - -30.94
   * - hit_tdata[0] max
     - 361.68
     - 362.06
     - 535.50
     - 536.02
     - 633.12
     - 633.46
   * - hit_tdata[0] min
     - 498.76
     - 499.07
     - 359.82
     - 359.82
     - 280.28
     - 280.22
   * - prdata[0] max
     - 9,451.47
     - 9,451.56
     - 9,529.83
     - 9,529.89
     - 9,573.67
     - 9,573.74
   * - prdata[0] min
     - 195.26
     - 195.25
     - 133.27
     - 133.28
     - 98.11
     - 98.10

Every port comes within 0.6 ps (worst: ``hit_tdata[0]`` max at tt, -0.52 ps). The ss and
ff figures equal the release run's. Without the derates (the check until commit 8f358c3,
and the faulty input below) the clock-to-output arcs read 6 to 29 ps faster than the
flat design. With ideal clocks OpenSTA takes the view's clock tree delay off every arc
("macro clock tree delay"), so a top must time the views with propagated clocks.

Faulty inputs
=============

``make check-views-timing-bad`` ran after the check, against the same sign-off run
(22:37 to 22:40 UTC, 155 seconds), and refused all four faulty inputs. The new one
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

- In the step, sign-off's reports hold 10 to 20 port paths per mode and corner, and
  only these ports are compared. Every port was compared only in the development run
  against the flat sessions above.
- The tt file's clock arrivals and the tt view come from the ss SPEF, since the kit has
  one set of extraction rules. No typical extraction was compared.
- The SRAM views are typical only, so every figure here, at every corner, is an
  estimate.
- The views carry no derate of their own. A top that times them without the hand-off
  SDC's derates sees up to 29 ps more margin on the hit and APB read outputs than the
  block has. None of the four port paths that the view check times passes an SRAM.
