===========================================
Load enables of the always-on units: runs
===========================================

The revision gives ``din_stage``'s input and output slices and the probe unit's
``trigram`` and ``read_and`` load enables (doc/spec.rst, section Clock gating of the
always-on units). This record holds the runs on the changed RTL before and after
layout.

Bench, coverage and mutants on the changed RTL
==============================================

``signoff run signoff/grep_engine.toml --only lock,design,bench,coverage,mutants`` on
the changed RTL, before it was committed, passed all five checks in 7 minutes 59
seconds. The bench's file list is the released one, without the load and hold
checkers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (patched copy)
     - Changed RTL
   * - bench runs
     - 11 of 11
     - 11 of 11, workload rate 6.329 bytes per cycle
   * - lines, branches
     - 99.74%, 98.82%
     - 99.74%, 98.83%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20

The draw on the changed RTL took two mutants from ``din_stage`` (lines 192 and 229,
``in_last`` and the ``fetch_end`` condition) and one from the probe unit
(``bank_addr[28]``), all caught, and none from the new enables or the held registers.
The four survivors are release 1.2's: ``word_reach[0]`` inverted in lane 2's copy
engine, ``response_bytes[2]`` stuck at 0 in lane 1's input buffer, ``u_seq.iso_q``
inverted, and the test enable of lane 1's clock gate inverted. Control mutant 108 (a
constant in mbist's reset branch) was set aside by sign-off's rule and redrawn.

``make held-registers`` ran all eleven bench runs with the two checkers bound and
passed, and ``make held-bad`` saw the checkers refuse all five faulty copies (each
slice of ``din_stage`` loading in every cycle, ``lane_beat_bytes`` alone, and each
probe register), every one on the basic run:

::

  BENCH FAIL held register lane_beat_bytes changed without a load (at 112.500 ns)
  BENCH FAIL held register in_data changed without a load (at 4.500 ns)
  BENCH FAIL held register sum_beat_data changed without a load (at 112.500 ns)
  BENCH FAIL probe read_and changed from fef7f7eefff7efef to 4005150ace96aa01 with stage2_read low (at 9877.500 ns)
  BENCH FAIL probe trigram changed from xxxxxx to 000000 with walk_read low (at 4.500 ns)

On the baseline's RTL ``make held-registers`` fails on its first run, with ``in_data``
changed without a load at 4.5 ns.

Writing the checkers showed two gaps of the bench: in none of the eleven runs does a
probe read meet a block that exactly one bank prunes, so an AND that leaves out one bank
passes the whole bench, and three runs (offsets, bist_fault, many) never load
``trigram`` or ``read_and``. A summary beat in the cycle of a probe read drops that
read (``stage1_read`` requires ``sum_beat_valid`` low), which no bench run reaches.
These predate the revision and are listed as open.
