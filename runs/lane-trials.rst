===========================================
Lane trials: window, input buffer and rate
===========================================

The lane of release 1.0.1 keeps the last 128 decoded bytes in flops as its copy window
and has three input slots of one 128-byte chunk each (384 bytes). Two smaller lanes were
measured on the current bench: a 64-byte window, and an input buffer of 288 bytes.
Release 1.0's engine specification (section Decode) gave 6.58 bytes per cycle for a
64-byte window, a figure from an earlier bench on which the 128-byte window gave 7.1.
The specification now gives this record's figures. Three rate trials followed, to
raise the lane rate to 6.3, and the last of them is release 1.1's lane (section Rate
trials). Each trial is a patch applied to a copy of the RTL of release 1.0.1.

Method
======

``make lane-trials`` copies rtl/ of commit ``TRIAL_RTL_REV`` (18c3c36, release 1.0.1)
into one folder a trial under ``TRIALS_DIR`` (build/trials by default), applies the
trial's patches from
tests/trials/, and runs every run of the bench on the copy with the four-state
simulator at two threads. A trial counts only when every run ends in ``BENCH PASS``.
The rate is the workload run's ``lane_bytes_per_cycle``.

A monitor (tests/trials/history_port_monitor.sv) is bound into each lane of the trial
simulations only. It counts history SRAM reads and writes at the copy engine's port and
the tokens that the parser takes, one for each LZ4 sequence. It also sums the decoded
stream that the copy engine hands to the matcher. The script fails a trial unless the
three lanes together took exactly the 45,621 sequences of the workload case and the
stream equals the reference model's decode of every block (1,048,576 bytes).

The figures below come from that target on 2026-12-23, on the RTL of release 1.0 and the
bench of commit cf4ffac (``TRIAL_BENCH_REV=cf4ffac``). The bench with the rate counters
of the workload run gave the same figures in every digit, on the same day and in the
lane-trials step of the release 1.0.1 run of 18c3c36 (runs/release-1.0.1.rst).

The workload run of every trial also carries the lane monitor of runs/lane-rate.rst,
and the script fails a trial on any of its faults. With ``--estimate`` the script also
builds the sources with the trial's rtl/ through synthesis and the floorplan stage in
a folder of its own and reads the lane's flops, cells and areas and the floorplan
script's expected utilization (scripts/trial_estimate.py). The rate trials of 2026-12-24
were run so, on the bench of the work tree, which the lock holds at release 1.0.1's.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Patches
     - Change
   * - released
     - none
     - release 1.0 as it stands
   * - window_64
     - window_64.patch
     - Offsets up to 64 are near (parser). The window holds four 16-byte words, and
       every index into it, the group and word selects and the write word, is one bit
       narrower. The copy engine stalls at four pending words, or at three when the step
       crosses a word. Writes take the port from two pending words, half the window as
       in the release.
   * - window_64_urgent_3
     - window_64.patch, window_64_urgent_3.patch
     - as window_64, with writes taking the port from three pending words
   * - slots_2
     - slots_2.patch
     - Two slots of 128 bytes (256 bytes). ``LANE_SLOTS`` in the package sets both the
       lane's slots and the scheduler's credits.
   * - ring_288
     - ring_288.patch
     - Nine 32-byte beats (288 bytes) in one ring, with ``LANE_SLOTS`` = 2 and
       ``LANE_BUFFER_BEATS`` = 9 in the package. A credit reserves four beats. A beat is
       freed when its last half is taken, a short response frees the beats that it did
       not use, and a credit goes back whenever four beats are free and unreserved.

The bench fixes the chunk at 128 bytes, so 96-byte slots would need another fetch
request format. With 128-byte slots the structure allows 256 or 384 bytes, and 288
bytes needs the ring, which is two slots and one spare beat. Both buffer trials carry
an assertion that no beat arrives at a full buffer (a slot that still holds an unread
response, or a ring whose nine beats are all unread).

Results
=======

.. list-table:: Workload run, 256 blocks, 1,048,576 decoded bytes, 45,621 sequences
   :header-rows: 1

   * - Trial
     - Window (bytes)
     - Buffer (bytes)
     - lane_bytes_per_cycle
     - Margin against 6.0
     - Reads per sequence
     - Writes per sequence
     - Port busy
   * - released
     - 128
     - 384
     - 6.099
     - +0.099
     - 1.698
     - 1.437
     - 83.2%
   * - window_64
     - 64
     - 384
     - 5.872
     - -0.128
     - 1.968
     - 1.437
     - 87.0%
   * - window_64_urgent_3
     - 64
     - 384
     - 5.951
     - -0.049
     - 1.969
     - 1.437
     - 88.2%
   * - slots_2
     - 128
     - 256
     - 5.595
     - -0.405
     - 1.699
     - 1.437
     - 76.3%
   * - ring_288
     - 128
     - 288
     - 5.808
     - -0.192
     - 1.698
     - 1.437
     - 79.2%

Every trial passed all ten bench runs, the sequence count and the stream comparison,
and neither buffer assertion fired. Port busy is reads and writes over three times the
workload's cycles. Writes are 65,536 in every trial, one for each 16-byte word of the
decoded data.

Summary lines::

  bench: cf4ffac
  trial                  rate  margin  reads/seq  writes/seq  sequences  bench
  released              6.099  +0.099      1.698       1.437      45621   PASS
  window_64             5.872  -0.128      1.968       1.437      45621   PASS
  window_64_urgent_3    5.951  -0.049      1.969       1.437      45621   PASS
  slots_2               5.595  -0.405      1.699       1.437      45621   PASS
  ring_288              5.808  -0.192      1.698       1.437      45621   PASS

Copy window
-----------

With a 64-byte window, the 7,341 matches of the workload at offsets 65 to 128 (114,498
bytes) read their sources from the history SRAM. Reads rise from 77,444 to 89,801, which
is 0.27 more a sequence, and the rate falls by 3.7%. The write threshold also matters.
Writes that take the port early delay the reads of far matches, and writes that wait
long stall the output side on a full window. At three pending words the rate is 5.951.
Neither setting reaches 6.0, and the 6.58 of the specification does not hold on this
bench.

Input buffer
------------

The workload's compression ratio is 3.24 (1,048,576 decoded over 323,621 compressed
bytes), so a lane at 6 decoded bytes per cycle consumes 1.85 compressed bytes per cycle. A refill takes up to 76 cycles
(specification, section Input buffer and fetch latency). When a credit goes back, the
lane holds up to 256 bytes with three slots, 128 bytes with two, and 160 bytes with the
ring. Those last 138, 69 and 86 cycles at that rate, so two slots starve. The ring
covers the refill at the average ratio with 10 cycles to spare, and its measured 5.808
shows that stretches of lower ratio still leave the lane waiting. The 288-byte buffer
is 0.19 short of 6.0.

Rate trials
===========

Release 1.0.1's lane rate of 6.099 has a margin of 1.6% against the required 6.0. The
lane monitor (runs/lane-rate.rst) puts about 5,900 far-read waits a lane on two causes:
the far match not yet in the prefetch list (3,164 on lane 0, the lane that finishes
last) and the walk's idle cycle between far matches (2,453). It also finds the parser
held by a full command queue in 6,353 cycles of lane 0. Three trials were chosen from
these figures, each adding to the one before. Every one patches the RTL of release 1.0.1
(``TRIAL_RTL_REV=18c3c36``), runs every bench run, and also runs the synthesis and
floorplan estimate and the directed lane cases.

.. list-table::
   :header-rows: 1

   * - Trial
     - Patches
     - Change
   * - walk_no_idle
     - walk_no_idle.patch
     - The walk takes its next list entry in the cycle of the last word of a far
       match, which removes the idle cycle.
   * - skid_1
     - walk_no_idle, write_urgent_6 and command_skid.patch
     - A skid register in front of the four-entry command queue holds a fifth command,
       and list entries are made when the parser's command is taken. Writes take the
       port from six pending words instead of four.
   * - skid_2
     - as skid_1, and command_skid_2.patch
     - The skid holds two commands.

The first trial removed every idle-cycle wait but gained only 0.026: the walk then
waited on matches that were not yet listed, and writes took the port in more of its
cycles. The lead that the reads lacked came from command storage, which is what the
two skid trials add. Writes from six pending words keep the port for reads longer,
which the review of the window trials above had also seen.

.. list-table:: Workload run of each rate trial, lane 0 unless stated
   :header-rows: 1

   * - Figure
     - released
     - walk_no_idle
     - skid_1
     - skid_2
   * - lane_bytes_per_cycle
     - 6.099
     - 6.125
     - 6.253
     - 6.329
   * - reads / writes per sequence
     - 1.698 / 1.437
     - 1.698 / 1.437
     - 1.696 / 1.432
     - 1.695 / 1.432
   * - far-read waits
     - 5,922
     - 5,667
     - 4,660
     - 4,262
   * - of them, match not yet listed
     - 3,164
     - 4,143
     - 3,188
     - 2,689
   * - of them, walk's idle cycle
     - 2,453
     - 0
     - 0
     - 0
   * - of them, a write takes the port
     - 296
     - 1,324
     - 1,261
     - 1,367
   * - of them, word queue full or earlier words
     - 9
     - 200
     - 211
     - 206
   * - parser held by a full command queue
     - 6,353
     - 6,037
     - 4,467
     - 3,075
   * - cycles lost in partial steps
     - 5,710
     - 5,644
     - 5,505
     - 5,435
   * - lane flops (each lane, with matcher and clamps)
     - 6,204
     - 6,205
     - 6,275
     - 6,346
   * - lane cells (each lane)
     - 20,574
     - 20,596
     - 20,787
     - 21,287
   * - lane area synthesized / expected after repair (um2, each lane)
     - 3,466 / 4,399
     - 3,480 / 4,415
     - 3,491 / 4,433
     - 3,502 / 4,450
   * - floorplan script's expected utilization
     - 52.34%
     - 52.40%
     - 52.54%
     - 52.65%
   * - expected PD_LANE density in the fixed box
     - 57.97%
     - 58.17%
     - 58.42%
     - 58.64%

The floorplan script's estimate lies 0.25 point under the utilization check of release
1.0.1's final layout (52.59%), so a trial is expected to reach the check's figure plus
its estimate's rise: 52.65% for skid_1's +0.20 and 52.90% for skid_2's +0.31, against
the bound of 53.00% (specification, section Utilization). The directed lane cases pass
on all three trials, and no trial fails a bench run.

skid_2 is the only trial that reaches 6.3. It was taken through the whole layout flow
on the fixed floorplan, in a build of its own before adoption.

.. list-table:: skid_2 on the fixed floorplan, beside release 1.0.1
   :header-rows: 1

   * - Figure
     - release 1.0.1
     - skid_2
   * - utilization check, final layout
     - 52.59%
     - 52.91%
   * - PD_LANE density, final layout
     - 57.33%
     - 57.99%
   * - placed, SS: parser ``position``
     - +36.4 ps
     - +31.7 ps
   * - placed, SS: parser, every endpoint
     - +28.1 ps
     - +31.7 ps
   * - placed, SS: ``queue_count``
     - +49.3 ps
     - +45.5 ps
   * - placed, SS: ``current_source``
     - +58.3 ps
     - +38.3 ps
   * - placed, SS: skid registers
     - none
     - +187.8 ps
   * - final, SS: parser ``position`` / ``queue_count`` / ``current_source``
     - +38.0 / +24.1 / +49.5 ps
     - +60.0 / +73.1 / +64.3 ps
   * - final, SS: worst setup of the design
     - +18.1 ps
     - +19.2 ps

The slacks come from scripts/endpoint_slack.tcl on the placed and final databases, with
the layout's own parasitic estimate, not from sign-off's extraction. At placement the
command-advance endpoints of skid_2 lie within 20 ps of the release's, and all are
positive. After repair none is worse than the release. The skid is written from the
parser's command and feeds only the queue's write port, so the copy engine's command
advance logic is unchanged (design review, m1).

skid_2 is adopted as the lane rate revision of release 1.1: it reaches 6.329 within the
area, density and timing budgets. Sign-off of release 1.1 is recorded in
runs/release-1.1.rst.

Sizing runs
-----------

Before the trials were fixed, short workload runs on scratch copies measured levers
that were then dropped or folded into the trials. None of them is kept as a patch.

.. list-table::
   :header-rows: 1

   * - Change, on top of walk_no_idle unless stated
     - lane_bytes_per_cycle
   * - eight prefetch words
     - 6.117
   * - three prefetch words and an eight-entry command queue
     - 6.234
   * - writes from two pending words
     - 6.046
   * - command queue of five, six and eight entries (pointer-wrapped)
     - 6.220, 6.290, 6.354
   * - command queue of five and eight entries, without walk_no_idle
     - 6.188, 6.325
   * - eight-entry command queue with an eight-entry list, and also eight words
     - 6.365, 6.373
   * - skid_1 with writes from four, five and seven pending words
     - 6.220, 6.235, 6.257
   * - skid_1 taking no command while its skid is full, writes from four
     - 6.164
   * - skid_2 with writes from three, four, five and seven pending words
     - 6.265, 6.290, 6.310, 6.342
   * - skid_1 with writes from four, a list entry made from the parser's decoded
       match, and also at the offset decode
     - 6.220, 6.225

An eight-entry queue would reach 6.35 but costs about 280 flops a lane, more than the
whole headroom. The list entry at the offset decode, which the monitor's first-order
estimate put at about 6.34, gained 0.005. Writes from seven pending words would reach
the window's stall at seven words, which the bound of six keeps out of reach.

Unchecked
=========

- The window and buffer trials were simulated only. Their area, timing (for example
  the modulo-9 read index of the ring) and equivalence were not checked. The rate
  trials were synthesized and taken to the floorplan stage, and only skid_2 through
  the whole layout flow. No trial was proved equivalent to anything.
- The bench's rule has no simulator variable of its own, so the trials use the four-state
  command of the project's own checks, which turns specify blocks off. No source of the
  bench holds one, and the released trial gives the bench rule's 6.099.
- The rate counters of the work-tree bench attribute idle cycles on the assumption of
  three input slots, so they were not used for the buffer trials.
- The decoded stream is compared on the workload run only. The other runs check hits.
  The basic and offsets runs hold matches at offsets 63, 64 and 65, which the workload
  does not.
- No lane-local rate (decoded bytes over decoding cycles alone) was measured.

Bad inputs
==========

``make lane-trials-bad`` runs three trials that must
fail, and it passes only when each fails on its own check. Three scheduler credits
against two slots, and against the 288-byte ring, stop the workload run with the
overrun assertion::

  bad_slots_2:  lane buffer overrun: beat for slot 0, which still holds an unread response
  bad_ring_288: lane buffer overrun: beat arrives with all 9 beats unread

The 64-byte window with the parser's near limit left at 128 fails the bench's hit check
and the stream comparison (1,512 bytes decoded before the bench stopped).
