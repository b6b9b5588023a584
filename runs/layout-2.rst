===================================
Layout 2: ports buffered, scan live
===================================

Commit 7020dc5, three lanes, ``make synth`` then ``make layout`` with eight threads,
followed by the whole sign-off (runs/signoff-2.rst) and the project's own checks.

Changes since the first pass (runs/signoff-1.rst): every signal port has a buffer,
the APB slave reads ``penable``, an abort after the end record is committed is
ignored, and the test enables of the 1,376 clock gates that synthesis inferred are
joined to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1 (5c82f6a)
     - Layout 2 (7020dc5)
   * - synthesized cells
     - 74,335
     - 74,660 (count build), flat netlist as written
   * - setup slack at SS, the flow's own extraction
     - +33 ps
     - +15.8 ps
   * - hold slack at FF, the flow's own extraction
     - +8.3 ps
     - +7.0 ps
   * - global route overflow after the router's extra iterations
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - utilization, final (scripts/utilization.tcl)
     - 52.2%
     - 52.59%
   * - SLVT share of cells (scripts/vt_share.tcl)
     - 5.5%
     - 3.80%

Stage times with eight threads: floorplan 4 s, pdn 1 s, place 50 s, cts 33 s, route 36
s, eco 21 s, finish 12 s, GDS merge about 20 s.

The scan stitch wrote six chains: three lane chains of 6,204 flops, two clk-domain
chains of 2,317 and 2,318 flops and a pclk chain of 88. The first clk-domain chain
inverts. The four asynchronous flops of the reset synchronizers stay off the chains.

Own checks on this layout::

  scan: CHECK PASS: 6 chains shift scan_in to scan_out in exactly their lengths, rail_req high throughout
  xprop-netlist: CHECK PASS: no unknown control output in 734.5 ns after a 60 ns reset
  bist: CHECK PASS: BIST signature matches tests/cases/bist/signature.hex
  utilization: 52.59% against the target of 52%, met within 1 point either way
  vt share: SLVT 3.80% of cells, at most 35% allowed
