====
Runs
====

Each row is a run of the flow on the full three-lane design, at the slow corner for
setup and the fast corner for hold. Slack, overflow and DRC come from sign-off where a
sign-off run exists for that layout, else from the flow's own reports (marked flow).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - synthesis 1
     - b384b00
     - synthesis
     - -79 (estimate)
     - -36,089 (estimate)
     -
     -
     -
     - 74,335 cells
     - runs/synthesis.rst
   * - layout 1
     - 5c82f6a
     - GDS
     - +33 (flow)
     - 0 (flow)
     - +8.3 (flow)
     - 0
     - 0 (router)
     - 52.2%
     - runs/signoff-1.rst
   * - sign-off 1
     - 5c82f6a
     - sign-off, stopped out of memory
     - pass
     -
     - pass
     -
     - not reached
     -
     - runs/signoff-1.rst
   * - layout 2
     - 7020dc5
     - GDS
     - +15.8 (flow)
     - 0 (flow)
     - +7.0 (flow)
     - 0
     - 0 (router)
     - 52.59%
     - runs/layout-2.rst
   * - sign-off 2
     - 7020dc5
     - sign-off, whole
     - +22.4
     - 0
     - +7.6
     - 0
     - 0
     - 52.59%, 51,760 um2 die
     - runs/signoff-2.rst
   * - layout 3
     - 1a28a54
     - GDS
     - +15.8 (flow)
     - 0 (flow)
     - +7.0 (flow)
     - 0
     - 0 (router)
     - 52.59%
     - runs/signoff-3.rst
   * - sign-off 3
     - 1a28a54
     - sign-off, whole: SIGNOFF PASS
     - +22.4
     - 0
     - +7.6
     - 0
     - 0
     - 52.59%, 51,760 um2 die
     - runs/signoff-3.rst
   * - sign-off 4
     - fdf5218
     - sign-off, whole: SIGNOFF PASS
     - +22.4
     - 0
     - +7.6
     - 0
     - 0
     - 52.59%, 51,760 um2 die
     - runs/signoff-4.rst
   * - release run, superseded
     - ab9e1bd
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS; hand-off
       timing check failed 2 of 4 afterwards (router's SPEF)
     - +22.4
     - 0
     - +7.6
     - 0
     - 0
     - 52.59%, 51,760 um2 die
     - runs/release-1.0.rst, section Earlier release runs
   * - release run, superseded
     - 387fed1
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS, 13 of 13
       steps; views compared without the hand-off derates
     - +22.4
     - 0
     - +7.6
     - 0
     - 0
     - 52.59%, 51,760 um2 die
     - runs/release-1.0.rst, section Earlier release runs
   * - release 1.0
     - ed7ee91
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS, 13 of 13
       steps, hand-off SDC within 0.05 ps of sign-off, views within 0.4 ps of flat
     - +22.4
     - 0
     - +7.6
     - 0
     - 0
     - 52.59%, 51,760 um2 die
     - runs/release-1.0.rst, runs/handoff-timing.rst
   * - release 1.0.1
     - 18c3c36
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS, 16 of 16
       steps, nine hand-off SDC files within 0.01 ps of sign-off, power by case and
       rail, lane trials, workload record; same final DEF as release 1.0
     - +22.4
     - 0
     - +7.6
     - 0
     - 0
     - 52.59%, 51,760 um2 die
     - runs/release-1.0.1.rst, runs/handoff-timing.rst
   * - lane trial skid_2
     - 1003672 (patches on 18c3c36)
     - GDS, flow only, on the fixed floorplan
     - +19.0 (flow)
     - 0 (flow)
     - +8.7 (flow)
     - 0
     - 0 (router)
     - 52.91%
     - runs/lane-trials.rst, section Rate trials
   * - release run, failed
     - a796279
     - ``make signoff`` from a clean checkout, ``--release``: 14 of 19 steps; sign-off
       failed only its record check on the moved figures, the lane clock gates of lanes 1
       and 2 stayed outside PD_LANE, and the directed cases' bad patch no longer applied
     - +31.3
     - 0
     - +8.0
     - 0
     - 0
     - 52.91%
     - runs/release-1.1.rst, section Earlier runs
   * - sign-off, recording
     - 04f19b0
     - ``signoff run --record`` on the development build: SIGNOFF PASS, 28 checks;
       wrote runs/signoff.csv
     - +35.3
     - 0
     - +6.8
     - 0
     - 0
     - 52.79%, 51,760 um2 die
     - runs/release-1.1.rst, section Earlier runs
   * - release 1.1
     - ecc453d
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS, 19 of 19
       steps, nine hand-off SDC files within 0.01 ps of sign-off, views within 0.37 ps,
       pins, bumps and regions as in release 1.0.1, lane rate 6.329
     - +35.3
     - 0
     - +6.8
     - 0
     - 0
     - 52.79%, 51,760 um2 die
     - runs/release-1.1.rst, runs/paths-release-1.1.rst
   * - ECO try
     - before 919e77d
     - blocks-fetched ECO, then ``signoff run --only logic,layout,timing,decks,goals,gatesim``:
       FAIL on frozen (an excuse that matched nothing), gatesim (the patched copy was
       being rewritten) and goals (no bench figure without the bench)
     - +35.3
     - 0
     - +3.8
     - 0
     - 0
     - 52.84%, 169 cells added
     - runs/eco-blocks-fetched.rst
   * - ECO, recording (whole)
     - 8862dde
     - ``signoff run --record`` on the ECO: stopped by the out-of-memory killer after
       12 minutes beside a CI run; eight checks had passed
     -
     -
     -
     -
     -
     -
     - runs/eco-blocks-fetched.rst, section Sign-off
   * - ECO, recording
     - 8862dde
     - ``signoff run --record --only`` bench, size, placement, routing, slack,
       constrained, exceptions, power: 8 passed; wrote grep_engine_eco's rows
     - +35.3
     - 0
     - +6.1
     - 0
     - 0
     - 52.84%, 171 cells added
     - runs/eco-blocks-fetched.rst
   * - release 1.2
     - fbf5d89
     - ``make signoff`` from a clean checkout, ``--release`` on both configurations:
       SIGNOFF PASS (29 and 30 checks), 22 of 22 steps, base DEF ed99f1dc, ECO DEF
       513a463c, 171 cells added and none moved
     - +35.3
     - 0
     - +6.1
     - 0
     - 0
     - 52.84%, 51,760 um2 die
     - runs/release-1.2.rst, runs/eco-blocks-fetched.rst
   * - baseline, first layout
     - 9ced8b3
     - flow to GDS; the lanes synthesized anew (60 um2 more logic each)
     - -
     - -
     - -
     - -
     - -
     - 53.43% (fails), 76,306 cells synthesized
     - runs/baseline-1.3.rst
   * - baseline, lane borders
     - 92a264e
     - ``signoff run --record``, stopped after 23 checks: electrical failed on
       ``presetn``'s missing port buffer, the rest passed
     - +30.5 (flow)
     - 0
     - +8.8 (flow)
     - 0
     - 0
     - 52.97%
     - runs/baseline-1.3.rst
   * - load enables, first layout
     - ed39b4d
     - flow to GDS, scan order by location
     - +34.0 (flow)
     - 0
     - +8.7 (flow)
     - 0
     - 0 (flow)
     - 53.02% (fails)
     - runs/clock-gating.rst
   * - baseline
     - bb6b8e3
     - ``signoff run --record``: SIGNOFF PASS, 28 checks; isolation simulation failed
       (isolation enable in PD_LANE)
     - +25.7
     - 0
     - +9.7
     - 0
     - 0
     - 52.30%
     - runs/baseline-1.3.rst
   * - load enables, recording
     - c24ab8f
     - ``signoff run --record --only`` bench, size, placement, routing, slack,
       constrained, exceptions, power: 8 passed
     - +23.2
     - 0
     - +7.9
     - 0
     - 0
     - 52.18%
     - runs/clock-gating.rst
   * - release run, load enables
     - 16c9184
     - ``make signoff`` from a clean checkout: SIGNOFF FAIL on clocks (clock slew of
       eight flops at an SRAM's leaf, 74.5 ps against 60 ps), every other check and own
       step that ran passed; stopped in its power step
     - +23.2
     - 0
     - +7.9
     - 0
     - 0
     - 52.18%, DEF ade3a8d4
     - runs/clock-gating.rst
   * - load enables with the clock ECO, recording
     - a39692c
     - ``signoff run --record --only`` bench, size, placement, routing, slack, power:
       6 passed
     - +14.8
     - 0
     - +7.9
     - 0
     - 0
     - 52.18%
     - runs/clock-gating.rst
   * - release 1.3
     - d556c7a
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS (29 checks),
       21 of 21 steps, DEF 20c6b0cd
     - +14.8
     - 0
     - +7.9
     - 0
     - 0
     - 52.18%, 51,760 um2 die
     - runs/release-1.3.rst, runs/clock-gating.rst
   * - release 1.4 base, recording
     - 4b7801a
     - ``signoff run signoff/grep_engine.toml --record`` on the base layout with the spare
       grid, REVISION and ECO_CTRL: SIGNOFF PASS (28 checks), DEF d497800e
     - +20.9
     - 0
     - +0.7
     - 0
     - 0
     - 52.33%, 51,760 um2 die
     - runs/release-1.4.rst
   * - RAIL_HOLD change, recording
     - 339537c
     - ``signoff run signoff/grep_engine_metal.toml --record`` on the change's layout:
       SIGNOFF PASS (29 checks), no cell added, removed, resized or moved, 5 nets
       rerouted, DEF 8cc039b2
     - +20.9
     - 0
     - +0.7
     - 0
     - 0
     - 52.33%, 51,760 um2 die
     - runs/eco-rail-hold.rst
   * - release 1.4
     - 89d3cc1
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS of the base (29
       checks) and the change (30), 38 of 40 steps (counter and lane-trials failed on
       their scripts, fixed in e3183aa), DEFs d497800e and 8cc039b2
     - +20.9
     - 0
     - +0.7
     - 0
     - 0
     - 52.33%, 51,760 um2 die
     - runs/release-1.4.rst
   * - release 1.4
     - 1fd45c0
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS of the base (29
       checks) and the change (30), all 40 steps, 133 minutes, the same DEFs and figures;
       the five steps that 24db60a and 37a8e46 touch passed again at 37a8e46
     - +20.9
     - 0
     - +0.7
     - 0
     - 0
     - 52.33%, 51,760 um2 die
     - runs/release-1.4.rst
   * - release 1.4
     - 352b167
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS of the base (29
       checks) and the change (30), all 40 steps, 115 minutes, the same DEFs and figures
     - +20.9
     - 0
     - +0.7
     - 0
     - 0
     - 52.33%, 51,760 um2 die
     - runs/release-1.4.rst
   * - layout of the RAIL_HOLD RTL
     - a0777ad
     - layout of the RTL with RAIL_HOLD, sign-off's slack and electrical checks only
     - +19.3
     - 0
     - +9.8
     - 0
     - 
     - 
     - runs/release-1.5.rst
   * - layout with the fetch repairs
     - 94dc5fd
     - the same with the repairs of request recording and first chunk order
     - +83.9
     - 0
     - +10.1
     - 0
     - 
     - 
     - runs/release-1.5.rst
   * - record 1.5
     - 258a854
     - every repair in, ``signoff run --record``: SIGNOFF PASS, 28 checks, final DEF md5
       329e71bc
     - +30.7
     - 0
     - +6.8
     - 0
     - 0
     - 52.48%, 51,760 um2 die
     - runs/release-1.5.rst
   * - release 1.5
     - dcd16af
     - ``make signoff`` from a clean checkout, ``--release``: SIGNOFF PASS (29 checks),
       all 22 steps, the same DEF and figures
     - +30.7
     - 0
     - +6.8
     - 0
     - 0
     - 52.48%, 51,760 um2 die
     - runs/release-1.5.rst

Records of the bench and the model: runs/workload.rst (the workload's mix, generated by
model/workload_record.py), runs/lane-rate.rst (where each lane's cycles go in the
workload run, and the far-read waits, parser cycles and partial steps by cause) and
runs/lane-trials.rst (a 64-byte window, a 288-byte input buffer and three rate trials
measured on patched copies of release 1.0.1's RTL, the last of which is release 1.1's
lane).
