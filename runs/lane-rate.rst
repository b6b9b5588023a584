==========================
Lane rate of the workload
==========================

The bench's workload run measures ``lane_bytes_per_cycle`` = 6.099 against the
required 6.0, a margin of 1.6%. Each of the three lanes has 57,311 cycles in the
measured window, from the first chunk beat to the end record, and decodes about
349,500 bytes in them. This record breaks those cycles down by cause, first from the
ports, as the bench sees them, and then from inside the lane, to check the port
figures and to find what sets the rate. It then splits the far-read waits, the
parser's cycles and the partial output steps of each lane by cause, and estimates the
rate that each cause would leave if it were removed.

Both breakdowns come from runs on 2026-12-23 on the sources of commit 456d2bb, which
adds the counters of this record: the workload run of the bench in the four-state
simulator (``make bench``, log lines ``RATE``) and the same run with the lane monitor
(``make lane-rate-monitor``, log lines ``MONITOR``), which gives the same ``RATE``
lines. Neither changes what the bench checks. The workload run still gives 6.099 and
passes.

The splits come from a run on 2026-12-24 on the sources of commit 68b89e5 with the
decode monitor (tests/rate/lane_decode_monitor.sv) added to the lane monitor, ``make
lane-rate-monitor``. Its ``RATE`` lines and the lane monitor's own ``MONITOR`` lines
are the same as in the runs of 2026-12-23, and the workload run still gives 6.099 and
passes. The decode monitor ran on the workload test only, in the four-state simulator,
and was not built in Verilator. All these figures are of release 1.0.1's RTL. On the
RTL of release 1.1 the same target gives the figures of the trial skid_2 in
runs/lane-trials.rst.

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

Causes inside the lane
======================

The lane monitor holds one decode monitor for each lane. It follows every
command of the copy engine by an id, from the cycle in which the copy engine takes it
from the parser (``command_valid`` and ``command_ready`` of the lane), through the
command queue and, for a far match or block end, the four-entry prefetch list and the
walk that reads its source words, to the output step that takes it. It fails the run
(``$error``, so the simulator exits non-zero) when one of seven sums of a lane does not
add up, or when a cycle is left that no rule takes. The sums are the three views of the
far-read waits and the blocking entries against the lane monitor's ``read_wait``, the
waits held by far matches against the same count, the parser's cycles against the
window, and the partial steps and their lost bytes against the output cycles that are
not full steps. The fifth also fails on a mirror fault, a cycle in which the monitor's
copy of the queue and the list differs from the RTL in a count, a push or the kind of a
command that leaves them.
``make lane-rate-monitor-bad`` adds a third top (tests/rate/lane_rate_miscount.sv)
that counts one cycle of lane 1 twice in each split after the end record, and requires
the run to fail on all seven sums of lane 1 and on no other:

::

  MONITOR FAIL lane 1: wait causes add up to 5808 of 5807 read waits, 0 unclassified
  MONITOR FAIL lane 1: parser states add up to 57312 of 57311 cycles, 0 other
  MONITOR FAIL lane 1: partial steps add up to 11885 of 11884 and 45067 of 45064 lost bytes

Far-read waits
--------------

A far-read wait is a cycle of the lane monitor's ``read_wait`` count: a decoding
cycle in which the current command is a far match that takes no step and is held
neither by the matcher nor by the window write backlog. The walk of the prefetch list
starts a far match with a pop, then grants or reuses one source word a cycle, and a
word granted in cycle t can be used in cycle t + 2. In the wait cycle itself, every
wait of every lane is a read in flight, granted in that cycle or the one before. Each
wait is therefore charged to the walk two cycles earlier, when the read would have had
to be granted. A walk that was then granting or reusing a word is followed back over
its run of reads to the state that started the run. Every run starts with a pop, so
the cause is the reason for that pop or a stall inside the run:

.. list-table:: Causes of a far-read wait
   :header-rows: 1

   * - Cause
     - State of the walk that starts the run
   * - match not yet listed
     - the prefetch list is empty and the walk idle, or the walk pops the match in the
       cycle after an empty list
   * - walk behind an END entry
     - the head of the list is a block end, with or without its credit
       (``end_credit``), or the walk pops the match in the cycle after taking that
       credit
   * - idle cycle between far matches
     - the walk pops the match in the cycle after it granted or reused the last word of
       the far match before
   * - word queue full
     - the walk is active, reuses no word, and ``word_count`` is 4
   * - source word not yet written
     - the walk is active, reuses no word, has a free word, and ``prefetch_word`` is
       not below ``words_written``
   * - write takes the port
     - ``read_request`` is high and ``read_grant`` low, because four or more completed
       words wait (``write_urgent``)
   * - read in flight
     - none, since a word that a wait needs is never granted two cycles before the wait
   * - walk behind earlier words
     - the walk pops the match in the cycle in which it grants or reuses the last word
       of the far match before, which only a trial walk does (see Trial engines)

::

  MONITOR lane=0 wait_cause not_listed=3164 end_entry=0 idle_cycle=2453 words_full=9 unwritten=0 write_port=296 in_flight=0 earlier_words=0 unclassified=0 total=5922
  MONITOR lane=0 wait_now not_listed=0 end_entry=0 idle_cycle=0 words_full=0 unwritten=0 write_port=0 in_flight=5922 earlier_words=0 unclassified=0 total=5922

.. list-table:: Far-read waits by cause, waits / far matches with such a wait
   :header-rows: 1

   * - Cause
     - Lane 0
     - Lane 1
     - Lane 2
   * - match not yet listed
     - 3,164 / 1,854
     - 3,099 / 1,791
     - 3,048 / 1,761
   * - walk behind an END entry
     - 0
     - 0
     - 0
   * - idle cycle between far matches
     - 2,453 / 2,134
     - 2,423 / 2,093
     - 2,429 / 2,066
   * - word queue full
     - 9 / 9
     - 10 / 9
     - 4 / 4
   * - source word not yet written
     - 0
     - 0
     - 0
   * - write takes the port
     - 296 / 296
     - 275 / 275
     - 288 / 288
   * - read in flight
     - 0
     - 0
     - 0
   * - total
     - 5,922 / 4,170
     - 5,807 / 4,060
     - 5,769 / 4,006

A far match can wait for two causes, so the matches of a lane add up to a little more
than its total. The next table gives the entry that the walk was on two cycles before
each wait, and what it did there.

.. list-table:: Entry of the walk two cycles before each far-read wait
   :header-rows: 1

   * - Entry and state of the walk
     - Lane 0
     - Lane 1
     - Lane 2
   * - waiting match, granting or reusing an earlier word of its source
     - 2,686
     - 2,606
     - 2,537
   * - waiting match, popped after an empty list
     - 1,480
     - 1,413
     - 1,407
   * - waiting match, popped after the far match before
     - 769
     - 798
     - 804
   * - waiting match, write takes the port
     - 296
     - 275
     - 288
   * - waiting match, word queue full
     - 6
     - 7
     - 3
   * - earlier far match, granting its words
     - 5
     - 7
     - 13
   * - END entry
     - 0
     - 0
     - 0
   * - none, list empty
     - 680
     - 701
     - 717
   * - total
     - 5,922
     - 5,807
     - 5,769

No far match waited for an END entry or an unwritten word, and the walk never waited
for an unwritten word at all: a far source lies more than 128 bytes back, and its word
has been written by the time the walk reaches it. The walk's cycles in the window
show that the full word queue and the block ends do hold it, but almost only while it
is ahead of the copy engine.

.. list-table:: Cycles of the walk in the window
   :header-rows: 1

   * - State
     - Lane 0
     - Lane 1
     - Lane 2
   * - grant
     - 26,028
     - 25,745
     - 25,671
   * - reuse
     - 1,566
     - 1,579
     - 1,594
   * - pop of a far match
     - 12,431
     - 12,325
     - 12,338
   * - word queue full
     - 1,582
     - 1,568
     - 1,595
   * - write takes the port
     - 1,086
     - 1,034
     - 1,011
   * - END entry
     - 664
     - 651
     - 676
   * - source word not yet written
     - 0
     - 0
     - 0
   * - idle, list empty
     - 13,953
     - 14,408
     - 14,425
   * - total
     - 57,310
     - 57,310
     - 57,310

The total is the window without the end record's cycle. The pop costs the walk one
cycle in every far match, 22% of the window.

Read lead
---------

A far match is needed from the first cycle in which it is the current command, or
the following one behind a literal with lanes to spare. Its lead is counted to that
cycle from the first grant or reuse of its first source word, and from its push into
the command queue and the prefetch list. The first word can be used two cycles after
its grant, so a lead of two or more covers it. The waits at a lead of 2 or 3 are for
the second word of a source that straddles two words, which the walk grants a cycle
after the first.

.. list-table:: Lead from the first grant, far matches (their waits)
   :header-rows: 1

   * - Lead (cycles)
     - Lane 0
     - Lane 1
     - Lane 2
   * - below 0
     - 0
     - 0
     - 0
   * - 0
     - 974 (2,031)
     - 927 (1,988)
     - 953 (2,016)
   * - 1
     - 2,052 (2,294)
     - 2,084 (2,340)
     - 2,021 (2,261)
   * - 2
     - 3,659 (1,517)
     - 3,637 (1,390)
     - 3,557 (1,401)
   * - 3
     - 2,859 (80)
     - 2,851 (89)
     - 2,904 (91)
   * - 4 to 7
     - 2,828 (0)
     - 2,773 (0)
     - 2,841 (0)
   * - 8 to 15
     - 59 (0)
     - 53 (0)
     - 58 (0)
   * - 16 or more
     - 0
     - 0
     - 4 (0)
   * - total
     - 12,431 (5,922)
     - 12,325 (5,807)
     - 12,338 (5,769)

.. list-table:: Lead from the push, far matches
   :header-rows: 1

   * - Lead (cycles)
     - Lane 0
     - Lane 1
     - Lane 2
   * - 0 or 1
     - 0
     - 0
     - 0
   * - 2
     - 963
     - 916
     - 937
   * - 3
     - 1,139
     - 1,125
     - 1,084
   * - 4 to 7
     - 5,358
     - 5,445
     - 5,467
   * - 8 to 15
     - 4,569
     - 4,460
     - 4,496
   * - 16 or more
     - 402
     - 379
     - 354

The 10th, 25th, 50th, 75th and 90th percentiles of the lead from the first grant are
1, 2, 2, 3 and 4 cycles on every lane (5 for the 90th on lane 2). Those of the lead from
the push are 3, 4, 6, 9 and 13 cycles on lanes 0 and 1, and 3, 4, 7, 9 and 12 on
lane 2. No read was granted after its match was needed.

Parser
------

The parser takes one cycle for a token, for each length byte and for an offset, and
up to 8 literals a cycle. It pushes the match of a sequence together with the next
token. A cycle is busy when the parser decodes, stalled when its push is refused, and
an input wait when it has too few bytes inside a block, either before the first half of
the block has arrived or later. It has no block when every block assigned to the lane
has had its block end pushed.

.. list-table:: Parser cycles in the window
   :header-rows: 1

   * - State
     - Lane 0
     - Lane 1
     - Lane 2
   * - token, and the match of the sequence before
     - 15,261
     - 15,154
     - 15,220
   * - literal length
     - 761
     - 733
     - 743
   * - literals
     - 13,504
     - 13,288
     - 13,286
   * - offset
     - 15,171
     - 15,067
     - 15,127
   * - match length
     - 5,352
     - 5,280
     - 5,368
   * - block end
     - 86
     - 85
     - 85
   * - busy, total
     - 50,135
     - 49,607
     - 49,829
   * - stalled, command queue full
     - 6,353
     - 6,306
     - 6,119
   * - stalled, prefetch list full
     - 187
     - 181
     - 142
   * - input wait at block start
     - 159
     - 77
     - 133
   * - input wait later in the block
     - 448
     - 640
     - 459
   * - no block
     - 29
     - 500
     - 629
   * - total
     - 57,311
     - 57,311
     - 57,311

Lane 0's parser is busy 3.29 cycles a sequence, against 3.73 decoding cycles of the
lane, so it needs 88% of the lane's decoding cycles. In the cycles in which it was
stalled, the copy engine gave output in 6,402, 6,246 and 6,066, waited for a far read
in 42, 58 and 32, was held by the matcher (hit back-pressure or two groups pending) in
55, 143 and 123, and did neither in 41, 40 and 40. The parser's input waits are 607,
717 and 592 cycles, against the lane monitor's 363, 447 and 321 input-wait cycles, in
which the copy engine is out of commands too.

Partial output steps
--------------------

A step takes the current command and, merged into the lanes to spare, the following
one: a match behind a literal when its source is ready and it is not a near match with
an offset below 8, or a literal behind the end of a match. It stops at the end of the
last command that it takes. Its kind is named by that command, the next one, and the
reason that the next one was not taken. The lost bytes of a step are 8 minus its bytes,
and 8 lost bytes are one cycle.

.. list-table:: Partial steps, steps / lost bytes
   :header-rows: 1

   * - Kind
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 0 cycles
   * - literal, then a far match whose source is not ready
     - 1,023 / 5,544
     - 926 / 4,922
     - 930 / 5,014
     - 693
   * - literal, then a near match with an offset below 8
     - 1 / 3
     - 2 / 5
     - 1 / 3
     - 0
   * - literal, then more literals of its run
     - 650 / 2,334
     - 616 / 2,178
     - 602 / 2,231
     - 292
   * - end of a match, then a match
     - 4,812 / 19,809
     - 4,826 / 19,838
     - 4,844 / 19,609
     - 2,476
   * - last command of the block
     - 58 / 297
     - 57 / 285
     - 60 / 285
     - 37
   * - no next command
     - 785 / 3,099
     - 784 / 3,281
     - 824 / 3,346
     - 387
   * - end of a match and a literal, then a match
     - 4,341 / 13,651
     - 4,313 / 13,642
     - 4,259 / 13,581
     - 1,706
   * - literal and the end of a match, then a literal
     - 99 / 169
     - 100 / 159
     - 120 / 191
     - 21
   * - literal and the end of a match, then a match
     - 32 / 56
     - 21 / 38
     - 43 / 80
     - 7
   * - end of a match and a literal, then more literals
     - 3 / 8
     - 0 / 0
     - 1 / 1
     - 1
   * - two commands, then the block end
     - 19 / 30
     - 18 / 28
     - 21 / 30
     - 4
   * - two commands, then no command
     - 215 / 680
     - 221 / 688
     - 220 / 725
     - 85
   * - total
     - 12,038 / 45,680
     - 11,884 / 45,064
     - 11,925 / 45,096
     - 5,710

::

  MONITOR lane=0 partial_steps literal_literal=650/3 literal_far_not_ready=1023/0 literal_near_below_8=1/0 literal_match=0/4341 match_literal=0/99 match_match=4812/32 block_end=58/19 no_command=785/215 unclassified=0/0 total=12038
  MONITOR lane=0 partial_lost literal_literal=2334/8 literal_far_not_ready=5544/0 literal_near_below_8=3/0 literal_match=0/13651 match_literal=0/169 match_match=19809/56 block_end=297/30 no_command=3099/680 unclassified=0/0 total=45680

The last six kinds hold two commands already, and a third is never taken. In the
log lines, each kind gives the steps of one command and of two, and a two-command kind
is named by the boundary where the step stops. A literal
run is split into more than one short command when the parser's two-half window holds
fewer than 8 of its bytes. The steps that end a match and meet another match are
mostly between two far matches:

.. list-table:: Steps from the end of a match to a match, steps / lost bytes
   :header-rows: 1

   * - Ending match, next match
     - Lane 0
     - Lane 1
     - Lane 2
   * - far, far
     - 3,796 / 15,803
     - 3,798 / 15,867
     - 3,758 / 15,478
   * - far, near
     - 569 / 2,083
     - 555 / 2,051
     - 611 / 2,171
   * - near, far
     - 474 / 1,963
     - 486 / 1,933
     - 511 / 2,009
   * - near, near
     - 5 / 16
     - 8 / 25
     - 7 / 31

Trial engines
-------------

The decode monitor also runs in the workload run of every lane trial
(runs/lane-trials.rst). scripts/lane_trial.py binds the lane monitor into the bench
(tests/trials/lane_rate_bind.sv), puts the figures of each lane and their totals into
the trial's result.json and summary, and fails the trial on a ``MONITOR FAIL`` line, a
mirror fault or a missing line. A trial's copy engine can differ from the released one
in two ways that change the monitor's rules. The monitor learns both from the run, so
the same source serves every copy of rtl/.

A walk that takes its next list entry in the cycle in which it grants or reuses the
last word of a far match (tests/trials/walk_no_idle.patch) has no idle cycle. A match
popped in that cycle starts its run of reads with the cause walk behind earlier words,
because the walk was still granting the words of the far match before. A pop in the
cycle after a last word then follows an empty list, and its cause is a match not yet
listed, so the idle cycle counts zero with such a walk. The rule is learned at the first
last word that meets a far match, or a block end with its credit, at the head of the
list. The walk either pops that entry at once or leaves it for the next cycle. Waits
whose cause depends on the rule and come before it is known are held and settled at
the end of the run. A rule that is never seen leaves them unclassified, and the run
fails.

A skid in front of the command queue (tests/trials/command_skid.patch with one entry,
command_skid_2.patch with two) takes a command while the queue is full. The prefetch
list then takes a far match or block end together with the parser's command, before it
reaches the queue. The monitor keeps the ids of the commands taken but not yet pushed
into the queue in a list of its own, which stays empty in the released engine. The
parser is stalled on a full command queue when its command is refused with
``prefetch_full`` low, or with the prefetch list full while the queue and every skid
entry are full too. Any other refusal is a stall on the prefetch list. The skid depth is
learned from the parser's command at a full queue and a free list, which is refused
only with a full skid (depth 0 in the released engine). A refusal at a full queue and a full list that comes before the depth is known is held
in the same way as the waits.

Each lane gives what it learned and its mirror faults in a line of its own, and the
walk line also counts the list entries taken together with a last word
(``pop_with_word`` and ``end_take_with_word``, both 0 in the released engine):

::

  MONITOR lane=0 mirror faults=0 skid_depth=0 pop=next_cycle

The lane monitor counts sequences and far matches when the copy engine takes them from
the parser, which in the released engine is their push into the queue. With these
changes the released run gives every figure of this record unchanged. Held causes were
checked on a copy of the monitor that ignored what the run showed for its first 40,000
cycles. It gave the same lines as the monitor itself on the released engine and on
the engines with walk_no_idle.patch, with write_urgent_6.patch and command_skid.patch
added, and with command_skid_2.patch added as well.

Reading
=======

A 5% margin, 6.3 decoded bytes per cycle, needs a window of at most 55,481 cycles,
1,830 (3.2%) fewer than now. The window ends with the last block, on lane 0, so the
cycles of that lane decide it. All its non-decoding cycles together are 387. Even with
every lane decoding for the whole window, the rate would be 1,048,576 / (3 x 56,461) =
6.19, with the decoding cycles of all lanes spread evenly. The cause that would have to
go is the wait for far source words, of which about a third (0.15 cycles per far match)
would have to be removed, or an equal share of the partial output steps.

The table gives the rate that the workload would reach with each cause removed from
lane 0, 1,048,576 / (3 x (57,311 - N)) for N cycles. Lanes 1 and 2 lose the same causes
within 4%, and their last blocks end 483 and 621 cycles before that of lane 0, which
holds 86 blocks against their 85. Lane 0 therefore stays the last, and the window
follows it. The figures are first-order estimates from one run: they keep the rest of
the engine's timeline, although a faster engine leaves the parser less lead and so
adds late entries.

.. list-table:: Rate with one cause removed from lane 0
   :header-rows: 1

   * - Cause
     - Cycles (N)
     - Rate
   * - all far-read waits
     - 5,922
     - 6.80
   * - match not yet listed
     - 3,164
     - 6.46
   * - idle cycle between far matches
     - 2,134 to 2,453
     - 6.33 to 6.37
   * - write takes the port
     - 296
     - 6.13
   * - word queue full
     - 9
     - 6.10
   * - END entry, unwritten word, read in flight
     - 0
     - 6.099
   * - all partial steps
     - 5,710
     - 6.77
   * - end of a match, then a match (of which far, far)
     - 2,483 (1,975)
     - 6.37 (6.32)
   * - a third command in a step
     - 1,736
     - 6.29
   * - literal, then a far match whose source is not ready
     - 693
     - 6.17
   * - no next command
     - 472
     - 6.15
   * - literal run split by the parser's window
     - 293
     - 6.13
   * - last command of the block
     - 41
     - 6.10

Removing a cause that costs lane 0 at least 1,830 cycles gives 6.3. Among the far-read
waits these are the late entries and the walk's idle cycle, and among the partial steps
the end of a match before another match. A third command in a step falls 94 cycles
short, since it cannot fill the two-command steps before a block end or an empty
queue. For the idle cycle, the lower figure counts one cycle for each far match with a
wait charged to it, which removing the cycle gains at least, and the upper one every
such wait.

Each lever that these figures pointed to was then measured on a patched copy of the RTL
(runs/lane-trials.rst), and the first-order estimates did not hold:

.. list-table:: Estimate against measurement, lane_bytes_per_cycle
   :header-rows: 1

   * - Lever
     - Estimated
     - Measured
   * - the walk takes its next entry in the cycle of the last word
     - 6.33 to 6.37
     - 6.125
   * - a list entry made at the offset decode, with one skid command
     - about 6.34
     - 6.225 (6.220 without it)
   * - a deeper command queue (five, six and eight entries, with the walk above)
     - under 6.12
     - 6.220, 6.290, 6.354

The parser and the copy engine run at nearly the same pace, about 3.3 cycles a
sequence each, and sequences that are cheap for one are dear for the other. A wait that
one lever removes therefore mostly comes back as another: without the idle cycle, late
entries rose from 3,164 to 4,143 waits on lane 0 and writes taking the port from 296 to
1,324. What the lanes lacked was command storage, which lets the parser run ahead
through the stretches in which it was held by a full queue (6,353 cycles on lane 0) and
so lists far matches earlier. Release 1.1 takes two skid registers in front of the
command queue, the walk without its idle cycle and writes from six waiting words, which
give 6.329 with 4,262 far-read waits on lane 0 and 3,075 cycles of the parser held by a
full queue. The surviving mutant of the engine specification that rests on the write
backlog bound (section Mutants that no legal stimulus shows) now rests on a bound of six
waiting words, proved by ``make backlog-proof``.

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
