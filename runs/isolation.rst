==========================================
Isolation simulation of the final netlist
==========================================

The isolation simulation (``make check-isolation``, tests/netlist/isolation_tb.sv) runs
a search, takes the lanes down through the rail handshake, holds every net that PD_LANE
drives unknown for 300 cycles, brings the lanes up and runs a second search against the
records of tests/cases/small. Throughout, it checks the outputs, every always-on flop
against a second copy of the design that keeps its rail, and the two-cycle pass-through
bus. The runs below are on the final netlist of the layout at commit d0f745f's sources
(build/pnr/7_final.v, 95,357 cells, PD_LANE group of build/pnr/7_final.def), on the
four-state simulator with two threads unless stated otherwise.

Cause
=====

The simulation had not finished after 45 minutes at 10.6 GB on this netlist. Run again
for this record, it had no verdict when it was stopped after about 75 minutes with two
threads (10.5 GB), nor after 19 minutes 56 seconds with four (11.3 GB), when it was stopped. The domain is
76,014 cells (18,612 flops, 1,152 clock gates and three history SRAMs among them), and
the generated include held 76,221 ``force`` and as many ``release`` statements, one for
each output port of each cell. Benches cut down from the same bench, with a progress
line every 250 cycles, show where the time goes.

.. list-table:: Four threads, final netlist, same traffic (6,750 cycles)
   :header-rows: 1

   * - Bench
     - Wall time
     - Peak memory
   * - one copy, no forces, no always-on comparison
     - 1.5 s
     - 0.53 GB
   * - both copies, no forces, no always-on comparison
     - 3.1 s
     - 0.82 GB
   * - one copy with the 76,221 forces, no always-on comparison
     - 8 min 7 s
     - 7.4 GB
   * - the force bench in full, both copies and the comparison
     - stopped at 19 min 56 s
     - 11.3 GB

In the forced run, six and a half of the eight minutes went into cycles 1,500 to 2,000,
during the first search and before any force statement had run. The cost therefore lies
in the lane nets being forceable at all, not in the forces themselves, and the second
copy and the traffic alone cost seconds. Both copies are instances of the one netlist
module, and with both in the bench the run had no verdict after 20 minutes.

Method
======

scripts/lane_domain.py no longer writes forces for a netlist. It writes two copies of
the netlist into the check's build folder. In the design under test, every PD_LANE
instance takes a generated variant of its master (``<cell>_switched``) that holds the
kit's model and a rail bit of the bench (``lane_rail::powered``):

* every output is X while the rail is off, and follows the kit's model while it is on
* a flop or clock gate (a kit model with a notifier) has its notifier toggled when the
  rail goes off, which makes its state X, and its inputs are X while off, so no clock
  edge can restore a value
* a history SRAM has every word and its read port set to X when the rail goes off, and
  its inputs are X while off

The reference is the unchanged netlist renamed to ``grep_engine_rail_on``. While the
rail is on, the switched variants give exactly the kit's values, so the always-on
comparison sees the same X handling on both sides. The script fails when the number of
switched instances differs from the domain's cell count, and keeps its other failures
(no history SRAM, no always-on flop, no PD_LANE group, a cell without pin directions).
It also fails on a domain cell with state that is neither a notifier model nor an SRAM.

The bench, the traffic and the checks are unchanged. A variant that took the rail bit
through a port of every switched cell took 6 minutes 18 seconds and 5.4 GB with four
threads, and was not kept.

Results
=======

.. list-table:: ``make check-isolation CHECK_DIR=build/checks-iso``, final netlist
   :header-rows: 1

   * - Figure
     - Forces (before)
     - Switched cells
   * - wall time, two threads
     - no verdict, stopped after about 75 minutes
     - 59.1 s (53.6 s in an earlier run), CHECK PASS
   * - peak memory, two threads
     - 10.5 GB
     - 3.96 GB (3.57 GB)
   * - wall time and memory, four threads
     - stopped at 19 min 56 s, 11.3 GB
     - 1 min 7 s, 4.74 GB
   * - PD_LANE cells
     - 76,014
     - 76,014
   * - nets driven by PD_LANE (output bits, connected)
     - 76,599
     - 76,599
   * - output bits held unknown while off
     - 76,602 (76,221 forces)
     - 76,602 (switched)
   * - SRAMs cleared, flops and clock gates losing state
     - 3, 19,764
     - 3, 19,764
   * - always-on flops compared with the reference
     - 4,727
     - 4,727

Three output bits of the domain have no load, hence 76,602 bits against 76,599 nets.
Without the always-on comparison the switched run takes 44 seconds, so the comparison of
4,727 flops against the reference costs about 20 seconds. The verdict line::

  CHECK PASS: two searches of tests/cases/small around a lane power cycle with 76599 lane nets unknown, no unknown at outputs or at 4727 always-on points, pass-through intact

The RTL run (``make check-isolation-rtl``) passes in 0.8 seconds. The bad input (the
isolation line of ``make check-bad``, no DEF group and lane 0's clamps added to the
domain) fails in 35 seconds, as it must::

  CHECK FAIL: always-on flop u_merger.g_lane[0].u_buffer.storage[0][0]$_DFFE_PP_ unknown at 3626.0 ns
  CHECK FAIL: 320 faults by 3626.0 ns, run stopped

The lane names of a routed netlist (``g_lane[N].u_lane/...``) are now matched as well as
those of a synthesized one, so without the DEF group the bad input's domain is the three
lanes by name plus lane 0's clamps (77,026 cells). Before, it matched only the clamps and
the 2,024 cells that the script's propagation added around them.

Not checked
===========

The switched variants take the state of a sequential cell through its notifier, as the
forces did, and model no power-up value other than X. Only tests/cases/small was run.
