=================================
RAIL_HOLD change: testbench runs
=================================

Metal revision 1 makes bit 0 of ECO_CTRL the RAIL_HOLD bit. While it is set no
power-down starts, so VDD_LANE stays up between searches once it is up. REVISION
reads 1. The RTL change is eco/rtl.patch and the bench change eco/tb.patch, and
``make eco-sources`` applies both to the copy in build/eco/src. The reference model
has no register map and no rail, so there is no model patch, and the copy's model
writes the released case files unchanged.

Bench
=====

The design description allows twelve bench runs and the base already has twelve, so
the new cases join the power run and no run is added. A watcher in the bench counts
the ``clk`` cycles in which ``rail_req`` or ``rail_ack`` is low while RAIL_HOLD is
expected to hold the rail, and the rail model's counts of ``rail_req`` rises and falls
show whether a handshake took place. REVISION_VALUE is 1 in the bench package, so
every read of REVISION, the reset-value and read-only checks included, expects 1.

Several base cases write ECO_CTRL values with bit 0 set. Where a base run then expects
a power-down (basic after 0xC3, bist after 0x99), the patched run clears the bit
first, which keeps the base's expectations with RAIL_HOLD at 0 and adds a case of its
own. The other values are overwritten with bit 0 clear, or cleared by a core reset,
before any power-down is expected.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks of RAIL_HOLD and REVISION added
   * - power
     - a 1 written while the rail is off starts no power-up, the next START does, and
       the rail then stays up (no low ``rail_req`` or ``rail_ack`` cycle, LANES_ON set)
       for 3,000 cycles after the search, through a second search checked against the
       model and for 3,000 cycles after it, with one rise and no fall in all. Cleared
       with no search active, the usual power-down follows. Cleared during a search,
       the power-down follows its end. Written while ``rail_ack`` is still high after
       ``rail_req`` has fallen, the power-down completes, the rail stays off for 1,000
       cycles, and the next START powers up again and the rail is then held. ``rst_n``
       alone and both resets together, each given while the bit holds the rail up,
       drop ``rail_req``, read ECO_CTRL as 0, leave the rail off until START, and a
       power-down follows the next search. ``presetn`` alone leaves ECO_CTRL at 1 and
       the rail up through 3,000 cycles and a further search, with no rise or fall.
   * - bist, bist_fault
     - a 1 written before BIST_START starts no power-up. The 0x99 written during the
       self-test keeps the rail up for 3,000 cycles after it, and clearing the bit
       gives the power-down. ``rst_n`` during the second self-test clears a 1 written
       before it, and a power-down follows the next search.
   * - basic
     - the 0xC3 written during the busy checks is cleared to 0xC2 while the end record
       is held, and the power-down follows the end of the search
   * - basic, resets, random_start
     - REVISION reads 1 after reset, after writes while idle and busy, and after each
       reset

Results
=======

All twelve runs pass in the four-state simulator (``make BUILD=build/eco
DESIGN=build/eco/design.json build/eco/sim/bench.pass``). The power run grows from
89.3 us to 143.6 us of simulated time, with 38 rail cycles where it had 30, and the
bist run from 53.5 us to 57.2 us.

``signoff run signoff/grep_engine_metal.toml --only lock,design,bench --out
build/so-metal-bench`` gave SIGNOFF PARTIAL with::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 68 s

The runs took 8.1 s in sign-off's Verilator build. ``--only coverage,mutants --out
build/so-metal-mut`` gave SIGNOFF PARTIAL with::

  PASS  coverage     3 of 3 items passed, 89 s
  PASS  mutants      2 of 2 items passed, 295 s

.. list-table::
   :header-rows: 1

   * - Figure
     - RAIL_HOLD change
   * - lines covered
     - 99.742% (1,549 of 1,553)
   * - branches covered
     - 98.840% (767 of 776)
   * - mutants caught, all
     - 26 of 30
   * - mutants caught, control
     - 20 of 20

The draw holds no mutant of ``rail_hold`` or of the idle condition. The four
survivors are those of the earlier releases, described in doc/spec.rst (section
Mutants that no legal stimulus shows): ``word_reach > 16`` with bit 0 inverted in
lane_copy_engine, bit 2 of the response byte count stuck at 0 in lane_input_buffer,
the clamp release one cycle early in lane_power_seq, and a lane clock gate's test
enable inverted.

The patched bench on the unpatched RTL
======================================

With the base rtl/ and the patched bench, every run that reads REVISION fails on it,
and the new cases fail where the base design powers down. The power run with
``+keep_going`` gave, after the REVISION read::

  BENCH FAIL RAIL_HOLD after the first search: rail_req or rail_ack low in 3341 cycles while RAIL_HOLD was set
  BENCH FAIL RAIL_HOLD between two searches: STATUS 00000000, expected 00000020 under mask 00000021
  BENCH FAIL RAIL_HOLD through the second search: rail_req or rail_ack low in 4166 cycles while RAIL_HOLD was set
  BENCH FAIL RAIL_HOLD across two searches: rail_req rose 2 and fell 2 times, once and never expected
  BENCH FAIL RAIL_HOLD after the search that follows a power-down: rail_req or rail_ack low in 3344 cycles while RAIL_HOLD was set
  BENCH FAIL RAIL_HOLD before rst_n alone: the rail is not up for this test
  BENCH FAIL RAIL_HOLD before both resets: the rail is not up for this test
  BENCH FAIL presetn alone with RAIL_HOLD set: rail_req or rail_ack low in 3070 cycles while RAIL_HOLD was set
  BENCH FAIL search after presetn alone with RAIL_HOLD set: rail_req or rail_ack low in 4155 cycles while RAIL_HOLD was set
  BENCH FAIL RAIL_HOLD through presetn alone: rail_req rose 1 and fell 1 times, never expected

The bist and bist_fault runs stop on ``RAIL_HOLD after the self-test``. The cases of
a clear during a search and of a write during a power-down pass on the base RTL, since
they ask for what the base already does.

Bad inputs
==========

``make eco-bench-bad`` applies each patch in tests/eco/ to a further copy of the
patched sources, and the first failure of the power run must be the one named for it
in eco/sources.mk::

  eco-bench-bad: the power run refused tests/eco/hold_ignored.patch, as it must:
    BENCH FAIL RAIL_HOLD after the first search: rail_req or rail_ack low in 3341 cycles while RAIL_HOLD was set (at 96154.500 ns)
  eco-bench-bad: the power run refused tests/eco/hold_stops_power_up.patch, as it must:
    BENCH FAIL START with RAIL_HOLD written while the rail was off: rail_req not 1 after 2000 ns (at 92825.500 ns)
  eco-bench-bad: the power run refused tests/eco/hold_powers_up.patch, as it must:
    BENCH FAIL RAIL_HOLD written while the rail is off: rail_req rose with no START or BIST_START (at 89854.500 ns)
  eco-bench-bad: the power run refused tests/eco/hold_cleared_by_presetn.patch, as it must:
    BENCH FAIL presetn alone with RAIL_HOLD set: rail_req or rail_ack low in 3034 cycles while RAIL_HOLD was set (at 137245.500 ns)

The first patch drops the ``~rail_hold`` term from ``all_idle``, the second masks the
power request with RAIL_HOLD, the third adds RAIL_HOLD to the power request, and the
fourth clears ECO_CTRL bit 0 on the synchronized APB reset. With the base bench on
the copy (eco/rtl.patch alone) the target stops at the first patch with ``the power
run passed with tests/eco/hold_ignored.patch``, and with another message named for
that patch it stops with ``did not stop on``.

Not run
=======

Only lock, design, bench, coverage and mutants of the change's configuration were run.
Gate-level simulation, equivalence and the layout checks were not. No bad patch keeps
RAIL_HOLD through ``rst_n``: the ECO_CTRL reads after each core reset cover that case
in the bench. doc/interface.rst does not yet give the meaning of RAIL_HOLD.
