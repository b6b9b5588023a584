===================================
Blocks-fetched ECO: testbench runs
===================================

The ECO adds the read-only register BLOCKS_FETCHED at 0x04C, which counts the blocks
whose first chunk request (kind 1, chunk 0) was transferred on the fetch port since the
last accepted START or core reset. The RTL change is eco/rtl.patch. The bench change is
eco/tb.patch and the model change eco/model.patch, and ``make eco-sources`` applies all
three to the copy in build/eco/src, where the patched model writes the case files again.

Bench and model
===============

A monitor in the bench (tb/tb_fetch_counter.sv in the copy) counts first chunk
transfers at the fetch port. The APB master counts the START writes that complete
without ``pslverr``, and the monitor clears its count on each of them and while
``rst_n`` is low. BLOCKS_FETCHED must equal the monitor's count at the end of every
search, after ABORT, while ``fetch_ready`` is held low and after each reset. A read
during traffic may return any count that the port reached from three ``clk`` edges
before the read to its end. The register must also equal the model's count after every
search that ends with an end record without the aborted bit.

The model gives the number of blocks fetched by an uninterrupted search as word 16 of
config.hex, and the bench checks it against its own probe of the summaries when it
loads a case. The patched model also writes the case ``many`` (16 columns of 64 short
blocks that all survive), so that one search fetches 1,024 blocks and sets bits 9 and
10 of the counter. The bench reads its cases from beside its own sources, so the copy
reads the cases that its own model wrote. The other case files of the copy equal the
released ones, which ``make eco-sources`` checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks of BLOCKS_FETCHED added
   * - workload
     - a read every 1,000 cycles during the search, 256 at the end and after power-down
   * - basic
     - reset value, write ignored while idle and while busy, 0x050 refused,
       ``fetch_ready`` held low for 5 cycles after each first chunk transfer, count
       standing while ``fetch_ready`` is held low
   * - resets
     - a read before each reset in mid-traffic, 0 as the first access after ``rst_n``
       alone and after both, the count kept as the first access after ``presetn`` alone,
       and a read after each step of the three reset sweeps
   * - random_start, bist
     - 0 after reset, no count or clear by BIST_START, 0 after ``rst_n`` stops a self-test
   * - abort
     - a read before each ABORT, at most two first chunk transfers after the ABORT write,
       and a new abort after the third first chunk transfer
   * - many
     - a read every 300 cycles during a search of 1,024 blocks

Verilator race
==============

The first monitor cleared its count from a process sensitive to the APB master's count
of accepted STARTs, reached through a hierarchical port. Every run passed in the
four-state simulator, but in Verilator the process never woke, so six runs failed::

  BENCH FAIL BLOCKS_FETCHED reads 0 after the end record, 56 first chunk transfers seen at the fetch port (at 39435.370 ns)
  BENCH FAIL before rst_n: BLOCKS_FETCHED reads 3 during traffic, the fetch port went from 11 to 12 during the read (at 7105.370 ns)

The count of accepted STARTs now sits in the bench package, and the monitor compares it
on each ``clk`` edge. A START that no edge has seen yet already reads as a cleared
count. The bench then passed in both simulators.

Results
=======

All eleven runs pass in the four-state simulator (``make BUILD=build/eco
DESIGN=build/eco/src/design.json build/eco/sim/bench.pass``) and in sign-off's
Verilator build. Simulated times are from the four-state runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Blocks fetched (model)
     - Simulated time
     - Result
   * - workload
     - workload
     - 256
     - 61.8 us
     - pass
   * - basic
     - basic
     - 56
     - 39.6 us
     - pass
   * - malformed
     - malformed
     - 49
     - 12.6 us
     - pass
   * - offsets
     - offsets
     - 64
     - 80.4 us
     - pass
   * - resets
     - small
     - 8
     - 203.5 us
     - pass
   * - random_start
     - small
     - 8
     - 3.6 us
     - pass
   * - power
     - small
     - 8
     - 89.3 us
     - pass
   * - bist, bist_fault
     - small
     - 8
     - 55.2 us, 41.2 us
     - pass
   * - abort
     - small
     - 8
     - 45.5 us
     - pass
   * - many
     - many
     - 1,024
     - 21.2 us
     - pass

The abort run counted 0, 6, 8, 8, 3, 8 and 3 blocks at its seven abort points, each
equal to the count at the end of the ABORT write. The workload run still gives
``lane_bytes_per_cycle`` 6.329.

``signoff run signoff/grep_engine_eco.toml --only lock,design,bench,coverage,mutants -j 4
--out build/eco/signoff-sources`` gave SIGNOFF PARTIAL with these five checks passed::

  PASS  bench        15 of 15 items passed, 136 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  mutants      2 of 2 items passed, 493 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - lines covered
     - 99.739% (1,528 of 1,532)
     - 99.740% (1,536 of 1,540)
   * - branches covered
     - 98.811% (748 of 757)
     - 98.817% (752 of 761)
   * - mutants caught, all
     - 26 of 30
     - 26 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - Verilator time of all runs
     - 3.6 s
     - 6.1 s

The draw holds no mutant of the new strobe or counter. The four survivors are those of
release 1.1, described in doc/spec.rst (section Mutants that no legal stimulus shows),
so no new test was written for them:

- lane_copy_engine, ``word_reach > 16`` with bit 0 inverted
- lane_input_buffer, bit 2 of the response byte count stuck at 0
- lane_power_seq, clamp release one cycle early
- clock_gate, test enable inverted on a lane's gate

Bad inputs
==========

``make eco-bench-bad`` applies each patch in tests/eco/ to a further copy of the
patched sources and requires the named run to fail on BLOCKS_FETCHED::

  eco-bench-bad: the basic run refused tests/eco/start_clear.patch, as it must:
    BENCH FAIL BLOCKS_FETCHED reads 56 after the end record, 0 first chunk transfers seen at the fetch port (at 39275.370 ns)
  eco-bench-bad: the basic run refused tests/eco/strobe_held.patch, as it must:
    BENCH FAIL chunk traffic: BLOCKS_FETCHED reads 38 during traffic, the fetch port went from 6 to 6 during the read (at 11255.370 ns)
  eco-bench-bad: the many run refused tests/eco/count_bit9.patch, as it must:
    BENCH FAIL many: BLOCKS_FETCHED reads 0 during traffic, the fetch port went from 512 to 512 during the read (at 11105.370 ns)

The first patch drops the clear by START, the second updates the strobe only while
``fetch_ready`` is high, so that it stays high through a stall, and the third holds
counter bit 9 at 0.

Counter step proof
==================

No bench run sets counter bits 11 to 22, so the step of BLOCKS_FETCHED is proven over
all 23 bits by ``make eco-counter-proof``. A checker (tests/eco/blocks_fetched_step.sv)
is bound into the patched engine_regs of the copy and run by sby with yices in prove
mode. No reset is assumed and the counter starts from any value, so the proof holds for
every count from 0 to 2^23 - 1 and closes the gap left by simulation.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Checked in every cycle
   * - count_clear
     - ``blocks_fetched`` is 0 after a cycle with ``rst`` or ``search_start``
   * - count_step
     - otherwise it is the old value plus one, modulo 2^23, after a cycle with
       ``first_chunk_sent``
   * - count_hold
     - otherwise it is unchanged
   * - word_known, word_data
     - word 0x013 (address 0x04C) is known and ``read_data`` is ``{9'h0, blocks_fetched}``
   * - read_captured, read_accepted
     - a read of 0x04C in DECODE loads ``ack_rdata`` with that cycle's count and
       clears ``unknown_q``
   * - next_word_unknown, next_word_refused
     - word 0x014 (address 0x050) is not known and a command to it in DECODE sets
       ``unknown_q``

The proof closes by induction at depth 1, with the base case to 6 cycles, in 0.8 s
including the Yosys front end::

  eco-counter-proof: PASS, blocks_fetched clears on rst or search_start, adds one modulo 2^23 on first_chunk_sent and holds otherwise, from every 23-bit value, word 0x013 reads {9'h0, blocks_fetched} and word 0x014 is unknown (k-induction at depth 1, base case to 6 cycles, 0.8 s)

``make eco-counter-proof-bad`` applies tests/eco/count_bit15.patch, which holds counter
bit 15 at 0, to a further copy of the patched RTL. The same proof must then fail on
count_step in the base case, and it does in 0.6 s::

  eco-counter-proof-bad: the proof refused tests/eco/count_bit15.patch, as it must (0.6 s):
    failed assertion engine_regs.\step.count_step at blocks_fetched_step.sv:43.9-43.67 step 1

A missing tool, a time-out (120 s) or an undecided induction makes either target fail.
The proof covers engine_regs alone. The strobe in block_scheduler and the APB crossing
are checked by the bench only.

Not run
=======

Only lock, design, bench, coverage and mutants were run. Gate-level simulation,
equivalence, timing and the layout checks of the ECO were not. The bench was not run on
the unpatched RTL. Counter bits 11 to 22 are never set by any run, since the largest
count is 1,024. The bound of two transfers after ABORT is taken from the end of the
ABORT write, not from the cycle in which the engine takes it. The model unit tests pass
in the copy (36 tests). doc/interface.rst still lists 0x04C as an unknown address and
config.hex as 16 words.
