=====================================
Always-on power at idle: diagnosis
=====================================

This record breaks down the always-on rail's power on the baseline layout of release
1.3 (commit bb6b8e3: the folded RTL, laid out on the frozen floorplan,
runs/baseline-1.3.rst) and gives each load-enable lever its expected gain. The figures
come from ``make power-modes`` on the baseline's final netlist at tt, whose parasitics
are sign-off's (the SPEF body equals sign-off's SS extraction line for line), with the
activity of the locked bench's workload run on that netlist: the lanes-off window is
60,833.8 to 61,844.5 ns and the peak window 5,587 to 10,126 ns. ``make power-units``
(scripts/power_units.py) splits the per-instance reports by unit and by kind. A cell
that the layout added without a unit name goes with the unit of the flops it clocks
(clock cells), its driver (buffers) or its loads (other logic), and the parts add up to
the reports' totals.

The workload bench drives new random data on ``din_tdata`` and ``pt_in`` in every
cycle, valid or not, as AXI4-Stream allows. Every figure below is on that bench.

By unit and kind
================

.. list-table:: VDD in mW, tt, baseline layout
   :header-rows: 1

   * - Unit
     - Clock network
     - Register clock and internal
     - Data nets
     - SRAMs (access, leakage)
     - Lanes off
     - Peak
   * - ``din_stage``
     - 0.50
     - 1.38
     - 1.50
     - 0
     - 3.38
     - 3.19
   * - pass-through stages
     - 0.30
     - 1.03
     - 2.07
     - 0
     - 3.40
     - 3.42
   * - probe unit
     - 0.22
     - 0.30
     - 0.00
     - 0, 1.03
     - 1.55
     - 2.91
   * - hit merger
     - 0.67
     - 0.19
     - 0.00
     - 0
     - 0.87
     - 0.84
   * - block scheduler
     - 0.25
     - 0.32
     - 0.00
     - 0
     - 0.57
     - 0.56
   * - register block, BIST, power sequencer, resets
     - 0.21
     - 0.19
     - 0.00
     - 0
     - 0.40
     - 0.42
   * - total
     - 2.15
     - 3.40
     - 3.57
     - 0, 1.03
     - 10.17
     - 11.40

Cell leakage (0.02 mW) is inside the totals, and the peak total holds 0.06 mW of the
lane clamps. The power table puts VDD at 10.17 mW with the lanes off, as here, and at
11.53 mW at peak; the 0.13 mW between the two peak figures was not traced.
With the lanes off, ``din_stage`` and the pass-through stages take two thirds of VDD,
and both are almost all register clock pins and the nets behind them.

Share of each unit's flops behind a clock gate: ``din_stage`` 0 of 812, pass-through 0
of 544, probe unit 320 of 510 (63%), scheduler 324 of 507 (64%), merger 1,547 of 1,608
(96%), register block 498 of 517 (96%), BIST 160 of 219 (73%); 2,849 of VDD's 4,751
flops (60%) in all.

Registers that load in every cycle
==================================

173 registers on VDD have no clock gate. The largest, by the lanes-off power of their
flops and output nets, with the mean toggles of a bit's D pin per cycle:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Enable in the RTL
     - Flops, outputs (uW)
     - D toggles
   * - ``u_pt.south_stage``, ``u_pt.pt_out``
     - 272, 272
     - no
     - 648, 595
     - 0.50
   * - ``u_din.sum_beat_data``
     - 256
     - no
     - 628
     - 0.50
   * - ``u_din.in_data``
     - 256
     - no
     - 562
     - 0.50
   * - ``u_din.record_memory``
     - 192
     - yes, 6 bits an entry
     - 245
     - 0
   * - ``u_sched.drain_mask``, ``u_probe.survivor_mask``
     - 64, 64
     - yes
     - 82, 82
     - 0
   * - ``u_din.in_keep``
     - 32
     - no
     - 75
     - 0.50
   * - ``u_probe.read_and``, ``u_probe.trigram``
     - 64, 24
     - no
     - 66, 31
     - 0

The registers with an enable in the RTL but no gate hold enables shared by fewer than
16 bits (each ``record_memory`` entry) or enables that synthesis kept as a multiplexer.
They switch no data while idle, so only their clock pins draw.

Levers
======

The estimate takes what the flops' internal power owes to their clock and data pins
from a fit over the running flops, keeps what the D pins still see of the port data,
and adds the logic behind the outputs that goes still. It was first made on release
1.2's layout, before the RTL was written: 748 uW for the input slice, 1,221 uW for the
output slice, 109 uW for the probe, 2.28 mW of 9.70 mW (23.5%) together. On the
baseline layout:

.. list-table:: Expected VDD saving in the lanes-off window, uW
   :header-rows: 1

   * - Part
     - Input slice (292 flops)
     - Output slice (264)
     - Probe (88)
     - All three
   * - clock cells that serve only these flops
     - 13
     - 6
     - 24
     - 241
   * - flop internal power, less what the D pins keep
     - 512
     - 462
     - 97
     - 1,109
   * - flop output nets
     - 90
     - 142
     - 0
     - 232
   * - logic behind the outputs that goes still
     - 111
     - 894
     - 0
     - 1,005
   * - D pins of other flops fed by that logic
     - 39
     - 38
     - 0
     - 38
   * - saving
     - 765
     - 1,542
     - 121
     - 2,624 (25.8%)

The output slice gains most because ``sum_beat_data`` is also ``lane_beat_data``: its
256 nets and their repair buffers run across the block into the three lanes' input
buffers and to the probe unit. The two slices share 30 of ``din_stage``'s leaf clock
buffers, so they are gated together. The probe lever is its 88 clock pins only, since
``trigram`` and ``read_and`` see still data while idle and ``bank_addr`` already has a
gate (review z1).

No register change reaches the pass-through stages (3.40 mW), which carry the
neighbour's bus in every cycle, the clock trunk shared by units (0.93 mW), or leakage
(1.05 mW, of which 1.03 mW is the eight summary banks). Together these are 5.38 mW,
53% of VDD with the lanes off, so the enables could at most take VDD to about 4.8 mW.
``record_memory`` and the two masks (0.41 mW of clock pins) were left alone: their
enables are already in the RTL, and gating them would need clock gates of fewer than 16
bits, which the synthesis settings keep for the whole design, the lanes included.

The measured result of the enables is in runs/clock-gating.rst.
