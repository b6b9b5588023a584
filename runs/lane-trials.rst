=========================================
Lane trials: copy window and input buffer
=========================================

The released lane keeps the last 128 decoded bytes in flops as its copy window and has
three input slots of one 128-byte chunk each (384 bytes). Two smaller lanes were measured
on the current bench: a 64-byte window, and an input buffer of 288 bytes. Release 1.0's
engine specification (section Decode) gave 6.58 bytes per cycle for a 64-byte window, a
figure from an earlier bench on which the 128-byte window gave 7.1. The specification
now gives this record's figures.
The design is unchanged. Each trial is a patch applied to a copy of rtl/, and no trial
was synthesized.

Method
======

``make lane-trials`` copies rtl/ into one folder a trial
under ``TRIALS_DIR`` (build/trials by default), applies the trial's patches from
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

Unchecked
=========

- The trial copies were simulated only. Their area, timing (for example the modulo-9
  read index of the ring) and equivalence were not checked.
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
