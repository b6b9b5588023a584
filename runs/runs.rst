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
