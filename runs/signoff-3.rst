========================
Sign-off 3: SIGNOFF PASS
========================

``signoff run signoff/grep_engine.toml -j 10 --record`` on the layout of commit
1a28a54 (``make synth`` and ``make layout`` with ten threads) gave SIGNOFF PASS in 40
minutes: 28 checks passed, none failed, and frozen, antenna, rebuilt, levels, faults
and record had nothing to judge. The run wrote runs/signoff.csv, which later runs
compare against.

The only change from sign-off 2 (runs/signoff-2.rst) is the lanes_off case analysis,
which now holds the isolate input of every clamp AND gate at 0 instead of naming the
clamp inverters that repair folds away. A first attempt that marked the clamps
do-not-touch stopped the placement's port buffering behind them (``RSZ-3003 ... is under
dont_touch``) and was undone. The layout came out identical to layout 2: the flow's
own timing gave +15.8 ps setup and +7.0 ps hold again, and every sign-off figure
matches.

Report lines::

  PASS  slack        63 of 63 items passed, 760 s
  PASS  ir           3 of 3 items passed, 1545 s
  PASS  drc          3 of 3 items passed, 1664 s
  PASS  mutants      2 of 2 items passed, 1710 s
  PASS  sdc          30 of 30 items passed, 2345 s
  SIGNOFF PASS grep_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 2 (7020dc5)
     - Sign-off 3 (1a28a54)
   * - verdict
     - FAIL (sdc, exceptions, record)
     - PASS
   * - setup slack func / lanes_off / scan_shift at SS
     - +22.4 / +56.5 / +5,649 ps
     - +22.4 / +56.5 / +5,649 ps
   * - hold slack (FF)
     - +7.6 ps
     - +7.6 ps
   * - IR drop VDD / VDD_LANE / VSS (limit 2.4%)
     - 1.68 / 1.06 / 1.14%
     - 1.68 / 1.06 / 1.14%
   * - power over the peak window
     - 52.2 mW
     - 52.2 mW
   * - utilization
     - 52.59%
     - 52.59%
   * - timed endpoints
     - 109,673
     - 107,571

The timed endpoints fell because the lanes_off case analysis now stops the clamp
outputs one gate earlier. Not run in sign-off, by design of the command: the scan shift
simulation, the isolation simulation, BIST on the final netlist, the four-state reset
check, utilization and SLVT share; their results on this layout are in the README.
