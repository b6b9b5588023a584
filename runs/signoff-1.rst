==========================================
Sign-off 1: first whole run on the layout
==========================================

The first whole sign-off ran on the layout of commit 5c82f6a (three lanes, the flow's
first full pass to GDS) with ``signoff run signoff/grep_engine.toml``. It did not end:
after 13 minutes the kernel's out-of-memory handler stopped one of its processes while
a second sign-off run and other simulations shared the machine, and the run exited
with status 137. The checks that had finished are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, bench, grid, equiv, crossings, macros,
       parasitics, corners, lvs, gatesim
     - pass
   * - slack
     - pass, 63 of 63 items (setup and hold in func, lanes_off and scan_shift at the
       slow and fast corners)
   * - structure
     - fail: ``penable`` unread
   * - coverage
     - fail: branches 85.2% (at least 90), with only the workload run listed
   * - electrical
     - fail: ``port_buffers``, eight ports (``hit_tready``, ``presetn``, ``rail_ack``,
       ``rail_req``, ``scan_out[0]`` and three more) meet logic with no buffer
   * - drc, routing, power, ir, rtl, mutants, clocks, sdc, constrained, exceptions,
       goals, faults, record
     - not reached

Report lines::

  FAIL  structure    5 of 6 items passed, 80 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": penable
  FAIL  coverage     2 of 3 items passed, 99 s
          fail branches: 85.175 % (at least 90), 632 of 742 covered
  FAIL  electrical   18 of 19 items passed, 768 s
          fail port_buffers: 8 ports meet logic with no buffer or pad between: hit_tready, presetn, rail_ack, rail_req, scan_out[0] and 3 more
  PASS  slack        63 of 63 items passed, 786 s

Fixes that followed:

- The APB slave starts an access in its access phase, so ``penable`` is read
  (commit a010b17).
- design.json lists all ten bench runs. ``signoff run --only coverage`` then gave 99.7%
  of lines and 99.2% of branches.
- Placement buffers every signal port after the scan stitch, and gives a buffer of its
  own to each port that the port buffering leaves out (commit d346e35).
- The scan shift simulation showed every chain's output unknown, because the 621
  clock gates that synthesis infers had their test enable tied low. The floorplan
  stage now joins them to ``scan_en`` (commit 7020dc5).
