=====================================
First synthesis and the lane count
=====================================

The first synthesis of the whole RTL (four lanes, then three) counted the cells of each
unit in a build that keeps every module only for counting, at the slow corner with the
functional SDC. That build comes out about 3.6% above the flat netlist.

.. list-table:: Cells per unit, three lanes (count build)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - lane, three copies, without the matcher
     - 49,017
     - 17,451
   * - lane_matcher, three copies
     - 12,237
     - 1,161
   * - clamps
     - 468
     - 0
   * - hit_merger
     - 3,180
     - 1,608
   * - din_stage
     - 1,931
     - 811
   * - probe_unit
     - 1,950
     - 510
   * - block_scheduler
     - 1,690
     - 506
   * - apb_regs
     - 1,126
     - 494
   * - mbist
     - 1,015
     - 219
   * - pass_through
     - 816
     - 544
   * - lane_power_seq
     - 76
     - 15
   * - top-level glue
     - 1,215
     - 18
   * - total
     - 74,721
     -

A lane with its matcher and clamps is 20,574 cells, against the plan's estimate of
11,000. Its flops go mostly to the input buffer (three slots of 128 bytes, 5,800 cells)
and the copy engine's 128-byte window (8,900 cells for the engine). Outside the lanes
the design is 12,999 cells.

.. list-table:: Design size by lane count
   :header-rows: 1

   * - LANES
     - Cells
   * - 3
     - about 74,700
   * - 4
     - about 95,300
   * - 5
     - about 115,900

``LANES`` is set to 3, the count nearest the planned 50,000 cells. The planned size is
corrected to about 75,000 cells. Each lane must still sustain 6 decoded bytes per cycle.

Without inferred clock gates the four-lane design was about 121,000 cells and the lane
missed the clock by 142 ps. With clock gates on enables of 16 bits or more it came to
about 85,000, so clock gating stays on.

Keeping the lane as a module of its own (its ports kept, nothing optimized across
them) gave a flat netlist of 74,335 cells and 23,338 registers, 3.3% of them SLVT, with
an estimated worst slack of -79 ps at the slow corner, in the lane parser
(``u_parser.head`` to ``u_parser.room``). The flat build without the kept lane had
-195 ps (``u_parser.read_offset`` to ``u_parser.literal_remaining``), and 72,091 cells.
