==========================
Lane rate of the workload
==========================

The bench's workload run measures ``lane_bytes_per_cycle`` = 6.099 against the
required 6.0, a margin of 1.6%. Each of the three lanes has 57,311 cycles in the
measured window, from the first chunk beat to the end record, and decodes about
349,500 bytes in them. This record breaks those cycles down by cause, first from the
ports, as the bench sees them, and then from inside the lane, to check the port
figures and to find what sets the rate.

Both breakdowns come from runs on 2026-12-23 on the sources of commit 456d2bb, which
adds the counters of this record: the workload run of the bench in the four-state
simulator (``make bench``, log lines ``RATE``) and the same run with the lane monitor
(``make lane-rate-monitor``, log lines ``MONITOR``), which gives the same ``RATE``
lines. Neither changes what the bench checks. The workload run still gives 6.099 and
passes.

Breakdown
=========

The bench (tb/tb_lane_rate.sv) counts from port traffic alone, so it can also run on
a netlist. The monitor (tests/rate/lane_rate_monitor.sv) is a second top of the RTL
simulation that reads the copy engine, parser, input buffer and scheduler of each lane.
It is not part of the bench and cannot run on a netlist. Every cycle of a lane falls
into exactly one category, and the bench fails the run when a lane's categories do not
add up to its cycles. That check was seen to fail on a copy of the counter that added
one cycle to lane 1 (``BENCH FAIL lane rate: lane 1 categories add up to 57312 of
57311 cycles``).

.. list-table:: Cycles of each lane, bench (ports) / monitor (inside the lane)
   :header-rows: 1

   * - Category
     - Lane 0
     - Lane 1
     - Lane 2
     - Total
   * - decoding
     - 56,988 / 56,924
     - 56,475 / 56,219
     - 56,380 / 56,240
     - 169,843 / 169,383
   * - input wait
     - 319 / 363
     - 359 / 447
     - 316 / 321
     - 994 / 1,131
   * - block wait
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - column change
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - search tail
     - 4 / 10
     - 477 / 483
     - 615 / 621
     - 1,096 / 1,114
   * - hit back-pressure
     - 0 / 14
     - 0 / 162
     - 0 / 129
     - 0 / 305
   * - blocks
     - 86
     - 85
     - 85
     - 256
   * - decoded bytes
     - 352,256
     - 348,160
     - 348,160
     - 1,048,576

::

  RATE lane=0 cycles=57311 decoding=56988 input_wait=319 block_wait=0 column_change=0 search_tail=4 hit_backpressure=0 blocks=86 decoded_bytes=352256
  RATE total cycles=171933 decoding=169843 input_wait=994 block_wait=0 column_change=0 search_tail=1096 hit_backpressure=0 blocks=256 decoded_bytes=1048576
  MONITOR lane=0 cycles=57311 decoding=56924 input_wait=363 block_wait=0 column_change=0 search_tail=10 hit_backpressure=14 input_start=104 input_refill=259 hit_held=0 blocks=86 decoded_bytes=352256 sequences=15257 reads=26028 writes=22016

Every lane decodes for at least 98% of its cycles. Fetch, lane assignment and column
changes cost nothing in this run, because the summaries of the next column load while
the lanes decode and the scheduler always has a survivor ready. The search tail is the
imbalance of the last blocks, and lane 0 finishes last. What keeps the rate near 6.1 is
therefore inside the decoding cycles.

Inside the decoding cycles
--------------------------

The monitor splits the decoding cycles by what the copy engine did. An output cycle
writes 1 to 8 decoded bytes, and a full step writes 8.

.. list-table:: Decoding cycles of each lane (monitor)
   :header-rows: 1

   * - Cycles
     - Lane 0
     - Lane 1
     - Lane 2
   * - output cycles
     - 49,742
     - 49,153
     - 49,157
   * - of them full steps
     - 37,704
     - 37,269
     - 37,232
   * - far source read not ready
     - 5,922
     - 5,807
     - 5,769
   * - parser behind (no command)
     - 930
     - 924
     - 982
   * - matcher not ready, no hit stall
     - 158
     - 165
     - 162
   * - block end command
     - 172
     - 170
     - 170
   * - window write backlog
     - 0
     - 0
     - 0

Lane 0 writes 7.08 bytes per output cycle. At 8 bytes in every output cycle it would
need 44,032, so partial steps at command boundaries cost it 5,710 cycles. Waits for
a far source word cost another 5,922. The cycles without output (7,569 on lane 0 and
about 8,150 on lanes 1 and 2) are therefore mostly far-read waits, and only 387, 1,092
and 1,071 of them lie outside the lane's own rate.

History SRAM port
-----------------

.. list-table:: History SRAM accesses in the window (monitor)
   :header-rows: 1

   * - Lane
     - Sequences
     - Far matches
     - Reads per sequence
     - Writes per sequence
     - Reads per far match
   * - 0
     - 15,257
     - 12,431
     - 1.706
     - 1.443
     - 2.094
   * - 1
     - 15,152
     - 12,325
     - 1.699
     - 1.436
     - 2.089
   * - 2
     - 15,212
     - 12,338
     - 1.688
     - 1.430
     - 2.081

A sequence is counted as a match or block end command entering the copy engine, and a
far match is one whose offset is over 128. The port is busy 3.15 cycles per sequence
against 3.26 output cycles per sequence, which is the order that the engine
specification, section Lane rate, predicts, but by 3% only. No cycle was lost to a write
backlog, so the port is not yet the limit. The read waits come from the latency of the
reads and not from their number.

Reading
=======

A 5% margin, 6.3 decoded bytes per cycle, needs a window of at most 55,481 cycles,
1,830 (3.2%) fewer than now. The window ends with the last block, on lane 0, so the
cycles of that lane decide it. All its non-decoding cycles together are 387. Even with
every lane decoding for the whole window, the rate would be 1,048,576 / (3 x 56,461) =
6.19, with the decoding cycles of all lanes spread evenly. The cause that would have to
go is the wait for far source words, of which about a third (0.15 cycles per far match)
would have to be removed, or an equal share of the partial output steps.

No change follows in this release, and none of the following was tried or measured:

* Far reads start when a far match enters the four-entry command queue, and the parser
  keeps only a few commands ahead of the copy engine (930 cycles in which it had none).
  Starting the read from the parser once the offset is known, or a parser that takes a
  token and its offset in one cycle, would give the reads more lead. Either changes
  lane_parser and lane_copy_engine. One of the surviving mutants of the engine
  specification (section Mutants that no legal stimulus shows) rests on a proof that at
  most four completed words wait for the port, which a new read schedule would have to
  keep.
* A deeper command queue and prefetch queue (8 entries instead of 4) adds about 350
  flops per lane, 1,050 for three lanes or 1.4% of the 74,636 synthesized cells before
  its multiplexers, but helps only when the parser is ahead, which it seldom is.
* Three commands per output cycle would remove part of the partial steps, but widens
  the output funnel of the copy engine, which lies on its longest paths.

Each of these changes the frozen RTL and would need new synthesis, layout and sign-off.

Inference from the ports
========================

The bench sees chunk requests and their responses per lane (tag), summary requests,
and the hit port. It takes a block's lane from the tag of its chunk 0 request and
classifies every cycle of the window by the first rule that holds:

#. After the decoding end of the lane's last block, the cycle is search tail.
#. Before the decoding start of the lane's next block, it is input wait from two cycles
   before that block's chunk 0 request, column change while no chunk of a new column
   has been requested by any lane, and block wait otherwise.
#. Within a block, it is hit back-pressure while the hit port holds a record of any
   block of that lane with ``hit_tready`` low, and input wait while every chunk of the
   block that has reached the lane has been used up and a chunk with data is still on
   its way.
#. Any other cycle is decoding.

A chunk reaches the lane two cycles after its last beat. A block starts decoding when
its chunk 0 has arrived and the previous block has ended. Slots come back either when
the parser has used a chunk or on arrival of an empty or stale response, and only the
second kind shows at the ports. A request made while the bench's count shows no free
slot is therefore taken as the release of the lane's oldest unused chunk three cycles
earlier, and a chunk counts as used up only after the drain time of its block, the
cycles needed to decode the two halves that the parser still holds, at the block's own
ratio and the required 6 bytes per cycle. A block ends at the release of its last chunk
plus that drain time, and no later than four cycles before the first record of any
later block in file order, because the merger drains blocks in order. The last block of
each lane ends by that bound alone.

Error and weaknesses
--------------------

* Against the monitor, decoding differs by at most 256 cycles per lane (0.45%), input
  wait by 5 to 88 and the search tail by 6.
* Hit back-pressure inside the engine is not seen: a lane whose hit buffer is full
  while the merger drains an older block stalls with no sign at the ports. The monitor
  counts 14 to 162 such cycles per lane, which the bench counts as decoding. In this run
  ``hit_tready`` is always high, so the bench's own count is 0. A port stall, on the
  other hand, is counted even while the lane's hit buffer can still absorb it.
* A model of the hit buffers from the records' offsets, with hits spread evenly over
  each block, was tried and not kept. With a capacity of 20 entries it gave 816 cycles
  in total against the monitor's 305, and with 18 entries and the block-end entry 2,998,
  because each block's hits nearly fill the buffer.
* A release is dated by the request that follows it, which is late when the lane was
  not asking for chunks, as after its last block or while it holds two blocks.
* Block wait and column change rest on the chunk requests. The monitor finds neither
  in this run or under stress below, and the bench finds 4 cycles of block wait on one
  lane under stress, so their rules are hardly tested.

The rules were also run on a scratch copy of the bench, not kept, whose workload run
had a fetch latency of 48 to 160 cycles, ``fetch_ready`` high 90% of the time, gaps in 5%
of the response beats and ``hit_tready`` high 70% of the time. It gave 5.223 bytes per
cycle and passed.

.. list-table:: Cycles under stress, bench / monitor
   :header-rows: 1

   * - Category
     - Lane 0
     - Lane 1
     - Lane 2
   * - decoding
     - 55,693 / 57,475
     - 56,401 / 57,963
     - 55,529 / 57,439
   * - input wait
     - 9,883 / 8,571
     - 9,961 / 8,823
     - 10,339 / 8,896
   * - block wait
     - 0 / 0
     - 0 / 0
     - 4 / 0
   * - search tail
     - 715 / 722
     - 4 / 12
     - 527 / 533
   * - hit back-pressure
     - 627 / 150
     - 552 / 120
     - 519 / 50

Under stress the bench counts 13 to 16% more input wait than the monitor, and four to
ten times its hit back-pressure, since short port stalls are absorbed by the hit
buffers. Decoding is then low by about 3%. The cause of the input-wait excess was not
traced.

The bench with these counters was also built in Verilator (``--binary --timing``). Its
workload run gives the same ``RATE`` lines there, and all ten runs of the bench pass in
both simulators. Nothing was run on a netlist.
