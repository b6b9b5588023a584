=====================================
Marbella-GREP engine specification
=====================================

Marbella-GREP is the compressed-search engine of a storage-array controller, which
holds four of them. A file is stored as columns of 64 LZ4 blocks, each compressed
independently and at most 4 KiB once decoded. Every block has a 2,048-bit trigram
summary in eight partitions of 256 bits. For each column the engine loads the
summaries, prunes the column with a partitioned Bloom filter built from up to four
required literals, fetches the surviving blocks in order, decodes them in parallel
lanes and reports every occurrence of every literal inside a block as a hit record, in
file order.

The engine is one flat block, ``grep_engine``, in ASAP7 at 1.0 GHz. It holds 8 summary
banks and one history SRAM per lane. The lanes and their history SRAMs are on a switched
supply, VDD_LANE, which the power manager turns off at its regulator when no search is
queued. Everything else is on VDD, and VSS is shared.

The ports, registers, record formats and the outcome of every collision between
requests are given in the interface specification (doc/interface.rst). This document
covers the architecture, the sizes and margins behind it, clocking, resets, power and
test.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Domain
   * - ``din_stage``
     - register slice on data in, routing by the outstanding-request record, flush and
       discard after reset or abort
     - PD_TOP
   * - ``probe_unit``
     - summary banks, literal trigrams, eight hashes, bank reads, AND tree, survivor mask
     - PD_TOP
   * - ``block_scheduler``
     - column sequencing, fetch requests, chunk credits, lane assignment, order of blocks
     - PD_TOP
   * - ``lane`` (``LANES`` copies)
     - input buffer, LZ4 parser, copy engine, 128-byte window, read-word queue, history
       SRAM, matcher and hit release
     - PD_LANE
   * - ``hit_merger``
     - per-lane hit buffers, order FIFO, in-order drain, hit port
     - PD_TOP
   * - ``apb_regs``
     - APB slave on ``pclk``, request and acknowledge crossing, registers on ``clk``
     - PD_TOP
   * - ``mbist``
     - March C- on every macro, MISR
     - PD_TOP
   * - ``lane_power_seq``
     - rail handshake, clamp enable, lane reset and lane clock enables
     - PD_TOP
   * - ``pass_through``
     - two flop stages on the neighbour's 272-bit read bus
     - PD_TOP
   * - clamps
     - one library gate on every lane output that enters PD_TOP
     - PD_TOP

The lane count is the parameter ``LANES`` (package ``grep_engine_pkg``). The macro count
is 8 + ``LANES``. The count chosen after the first synthesis, and the reason, are
recorded in runs/synthesis.rst.

Operation
=========

Software writes the literals, the first column and the column count, then writes START.
The engine powers the lanes up if they are off and runs the columns in order.

Summary load
------------

The scheduler requests a column's summaries as 128 requests of four beats. Beat 2w
carries word w of banks 0 to 3 and beat 2w+1 word w of banks 4 to 7, so every beat
writes four banks once and no write mask is needed. Word w of bank k holds bit w of
partition k of all 64 blocks, bit b for block b. At most two summary requests are
outstanding at a time and a lane's chunk request always wins arbitration, so a summary
load holds the data-in port for at most eight beats ahead of any lane chunk.

Probe
-----

The probe unit walks the trigrams of the literals of three bytes or more, one per cycle,
in the order literal 0 to 3 and position ascending. A literal of n bytes has n-2
trigrams, so a search has at most 24. Each trigram is hashed into one 8-bit address per
bank. The eight 64-bit reads are ANDed and registered in the cycle in which the read
data arrives, then ANDed into the survivor mask. When the probe ends (``probe_done``)
the mask is also copied into ``survivors``, the 64-bit register that SURVIVORS and
SURVIVORS_HI read, while the scheduler takes the mask itself. A literal shorter than
three bytes prunes nothing. The hash functions are given in the interface specification.
Note that the hashes of banks k and k+4 differ only by a rotation by four bits and their
constants, so a summary made by the rule has the same bits set in both, and the eight
partitions prune as four would.

A summary beat writes the banks in its own cycle and takes the request that a probe
read would have used, so a read in that cycle would be lost and its trigram would prune
nothing. No beat can meet a read. A column load begins only while neither a load nor a
probe is busy, and a probe stays busy until its last read has been ANDed into the
survivor mask. The beats that ``din_stage`` passes to the probe unit are responses to
the engine's own summary requests, which are issued only during a load, and any
response that does not answer the oldest outstanding request is dropped. After ABORT or
``rst_n`` the first request is a flush, and every beat is discarded until its echo, so
no beat of a request issued before it reaches the banks. A checker bound into the probe
unit (tb/tb_probe_registers.sv) fails any run in which a beat meets a read, and ``make
held-bad`` requires it to refuse a copy of the RTL that starts a load during a probe.

Fetch and lane assignment
-------------------------

The scheduler holds two survivor masks, one being drained and one being built, and
requests the next column's summaries only while a mask slot is free. The summaries of
column c+1 therefore load while the lanes decode column c. That overlap is the peak
load of the block.

Survivors are requested in ascending block order. A block goes to the lowest-numbered
lane that is not fetching a block and holds fewer than two. A lane's data comes in
chunks of 128 bytes, and a chunk is requested only when the lane has a free input slot
for it, so no response ever waits at the port. A lane becomes free for its next block
as soon as the last response of its current block has arrived, not when it finishes
decoding, which hides the fetch latency. A response of fewer than 128 bytes ends a
block. Requests already issued past the end return an empty beat and are dropped by
``din_stage``, which gives their slot back at once.

Decode
------

Each lane parses LZ4 sequences into a four-entry command queue, and a copy engine
executes them. Decoded bytes come out at up to 8 per cycle, and one cycle can carry the
end of one command and the start of the next. A command that the parser hands over while
the queue is full waits in a skid of two registers in front of it, so the parser runs up
to six commands ahead of the copy engine's current and following command. The history
SRAM holds the decoded block as 256 words of 16 bytes and has one port, so match copies
share it between reads and writes. The last 128 decoded bytes are held in flops, so a
match whose source lies within them, overlapping copies included, needs no read. Farther
sources are read ahead into a queue of four prefetched words, and the last word read is
reused when the next match starts inside it, so a source in the previous log line is
seldom read twice. With a window of 64 bytes release 1.0.1 gave 5.87 to 5.95 bytes per
cycle, against 6.099 with 128 bytes, because history reads rise from 1.70 to 1.97 a
sequence (runs/lane-trials.rst). The window must therefore stay at about 120 bytes or
more.

Far reads follow a prefetch list of four entries, one for each far match (offset over
128) and each block end, in command order. An entry is made when the parser's command
is taken, that is before the command enters the queue if it waits in the skid. The
walk takes the list in order and reads the source words of one far match, one a cycle,
while the word queue has room and only once the word has been written in the current
block (``words_written``, cleared when the block end executes). It takes the next entry
in the cycle in which it takes the last word of the match before, so the port sees no
idle cycle between far matches. A block end entry leaves the list only after the copy
engine has executed that block end, so no read of the next block starts early.

Completed words wait in the flop window and are written when the port is free, so reads
go first until six words wait. From six on, the write takes the port in every cycle, and
since at most one word completes a cycle, at most six completed words ever wait. The
window holds eight words, so the copy engine's stall at eight waiting words (seven when
the step crosses a word) is never reached. ``make backlog-proof`` proves the bound by
k-induction at depth 1 on the copy engine alone, with every input free and reset in the
first cycle. ``make backlog-proof-bad`` requires the proof of five to fail on a base
case trace, found in cycle 14. That trace uses literal counts that the parser never
sends, so it shows the bound tight for the module alone, not for legal traffic.

Block boundaries and errors
---------------------------

A far match enters the list only with the values that the parser pushes with its
command. The parser checks the offset first (an offset of 0, or one past the position
in the block, ends the block with an error and pushes no match), and it cuts a match
that runs past the 4 KiB block to the room left, so the entry's last word comes from the
cut length. Because entries keep command order and a block end entry waits for its
execution, a read never uses the previous block's ``words_written``, even while a block
end waits behind hit back-pressure and the parser has taken the next block's far
matches. The word queue is empty when a block end executes, since every far match of the
block has used its words by then. Abort and the flush after reset reset the lane, which
clears the skid, the list and the word queue. BIST owns the history port only while the
lanes are idle, and a lane is powered down only when idle, so neither meets a pending
command or read.

The directed lane cases (section Verification) hold a lane in each of these situations:
a block end waiting with about 250 words written while the next block's far match to its
words 3 and 4 is taken, a last far match cut to the 6 bytes left in its block, and
offsets of 0 and past the position, each followed by a good block.

Matching and hit release
------------------------

The decoded stream goes to the matcher in 8-byte groups aligned to the block. The start
positions of a group are decided when the next group arrives, because by then the seven
bytes that follow each of them are known, or at the end of the block. Hits therefore
leave in offset order and then literal order. The matcher's history is cleared at block
start, so an occurrence across a block boundary is not reported, because blocks are
independent.

Hits go to one buffer per lane in PD_TOP, on the free-running clock, as 20-bit entries
(kind, offset, literal, error code). The merger adds column and block. It drains only
the lane holding the oldest block in flight, taken from the order FIFO that the
scheduler fills as it assigns blocks. A malformed block gives an error record after its
hits, sets a sticky status bit, and the search goes on with the next block. Every search
ends with one end record carrying ``hit_tlast``.

Sizes and margins
=================

Input buffer and fetch latency
------------------------------

The stated fetch latency is 64 cycles from the request handshake to the first beat of its
response. Each lane has three slots of one chunk (128 bytes). When a slot frees, the
lane still holds up to 256 bytes, and its refill arrives within 64 + 4 + 8 = 76 cycles
(latency, four beats, and at most eight beats of another response ahead of it). The lane
therefore never waits for input while it consumes at most 256 / 76 = 3.4 compressed
bytes per cycle, which at 6 decoded bytes per cycle needs a compression ratio of 1.78
over the bytes it holds.

The ratio that counts is that of a block's first chunks, not the block's average, because
a block starts with few matches. In the workload a whole block has a ratio of 3.24, but
chunks 0, 1 and 2 have 1.02, 1.61 and 2.35, and a block's first 384 bytes 1.66
(runs/workload.rst). At 6 decoded bytes per cycle chunk 0 drains 5.9 compressed bytes
per cycle, against the refill's 3.4. The three slots hide this only because a lane
takes the first chunks of its next block while it decodes the current one. The workload
run loses 994 of 171,933 lane cycles (0.6%) to input waits (runs/lane-rate.rst), and a
buffer of 288 bytes gives 5.81 bytes per cycle, two slots 5.60 (runs/lane-trials.rst).

The slot count is held twice: in the lane's input buffer and in the scheduler's credits,
and the scheduler reads three returned credits as an idle lane. A change of the buffer
depth must set both from one constant, with an assertion that no beat arrives at a full
lane buffer.

Hit buffers and hit density
---------------------------

The stated hit density is one hit per 256 decoded bytes, 16 hits in a 4 KiB block. A
lane that is not the oldest must hold (LANES-1)/LANES of its block's hits while the oldest
block drains, 11 entries at three lanes (12 at four and 13 at five), plus the block-end entry. Each
lane's buffer holds 16 entries. The order FIFO holds 16 blocks, against at most two per
lane.

The workload is denser than stated: one hit per 241 decoded bytes, and 140 of its 256
blocks hold more than 16 hits, up to 27 (runs/workload.rst). A lane that is not the
oldest then waits for room in its hit buffer. No hit is lost, and the wait costs 305 of
171,933 lane cycles in the workload run (runs/lane-rate.rst).

Lane rate
---------

The lane rate is counted in port cycles of the history SRAM per sequence. A sequence of
L literal bytes and a match of M bytes at offset D adds L + M bytes to the block, which
costs (L + M) / 16 word writes. A match with D over 128 reads the words of its source that
are not in the window or the read cache, about M / 16 words for a source in the previous
line, plus one at the start of a source that is not continued from the last match. The
output side takes ceil(L / 8) + ceil(M / 8) cycles, and the parser runs ahead in its
queue. On the workload's mix the derivation gives 1.69 reads and 1.44 writes, 3.13 port
cycles a sequence, against 3.71 output cycles (runs/workload.rst). A monitor inside the
lanes measures 3.15 port cycles and 3.26 output cycles a sequence, since one cycle can
end one command and start the next (runs/lane-rate.rst). The output side therefore sets
the lane rate, but only by 3%.

The measured figure is the bench's ``lane_bytes_per_cycle`` (decoded bytes of all
fetched blocks over LANES times the cycles from the first chunk beat to the end record).
It must be at least 6.0, and the design holds 5% of margin on it, 6.3. The bench's
workload run breaks each lane's cycles down from the ports (``RATE`` lines). The lanes
decode in about 99% of their cycles, and fetch, lane assignment and column changes cost
none, so the rate is set inside the decoding cycles, by waits for far source words and
by output steps of fewer than 8 bytes at command boundaries.

Release 1.0.1 gave 6.099. Its lanes waited for far source words in about 5,900 cycles
each, mostly because the far match was not yet in the prefetch list, the parser being
held by a full command queue in 6,353 cycles of the last lane, and because the walk
idled a cycle between far matches (runs/lane-rate.rst). The two skid registers, the walk
without its idle cycle and writes that wait for six completed words give 6.329 on the
same workload, with 1.695 reads and 1.432 writes a sequence (runs/lane-trials.rst).
About 4,300 cycles of the last lane still wait for far words and partial steps cost the
equivalent of about 5,400. The figures of the signed-off design are in the README.

Summary read path
-----------------

The read data of the banks arrives 218 ps after the clock, derated by 10% for the
typical-only Liberty view to 240 ps. Four gate levels of AND, about 100 ps at the slow
corner, the wire from the bank row to the survivor register, the flop's setup and 30 ps
of uncertainty come to about 450 ps of the 1,000 ps period. The banks therefore sit in one
row with the AND tree and the survivor register directly above it.

Pass-through bus
----------------

The 272-bit read bus of the neighbouring block enters on the south edge, passes two flop
stages and leaves on the north edge with bit i at the same x on both edges. Each port
has 500 ps outside the block, which leaves about 470 ps from port to stage 1 and from
stage 2 to port after the clock tree. Stage 1 stands at the south end and stage 2 at the
north end of a corridor just east of both macro bands, outside PD_LANE and on VDD. The
wire from stage 1 to stage 2 crosses the die in one cycle on M5 and M7.

Floorplan
=========

The outline is a rectangle 1.5 times as wide as tall. Utilization, measured on the final
routed layout as defined under Utilization below, must be within one point of 52%. The
outline is sized from a final-area estimate: synthesized area plus scan (about 12%), the
clock tree and repair (8 to 24%) and hold buffers on macro inputs.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - PD_LANE, flush with the north edge: each lane's logic beside its history SRAM, in a
       slot on the SRAM's pin side, sized for at most 60% local density after repair
   * - south band
     - the eight summary banks in one row flush with the south edge, as four mirrored
       pairs whose pins face a shared channel at least 14 um wide, with the first AND
       level in each channel and the rest of the tree and the survivor register above
       the row
   * - middle spine
     - probe unit, scheduler, hit merger, BIST controller, and the clamps along the
       PD_LANE boundary
   * - west strip
     - data-in and fetch pins and ``din_stage``
   * - corridor
     - about 18 um wide, east of both macro bands, outside PD_LANE: the pass-through
       stages and their wires
   * - east strip
     - hit output registers, APB, power sequencer, with their pins

The outline was fixed by the first placements and frozen with the RTL: a die of
278.64 x 185.76 um (51,760 um2) with the core inset by 2.16 um (274.32 x 181.44 um,
49,773 um2). PD_LANE, the signal pins and the bump grid are fixed at their positions of
release 1.0.1 (see Fixed positions below).

Signals route on M1 to M7. M8 and M9 carry only power. Bumps stand on a 50 um grid over
the block, VSS alternating with power, and the power bumps over PD_LANE carry VDD_LANE.
The outline, the regions, the pins and the bumps are listed in the integration notes.

Utilization
-----------

Utilization is the area of every standard cell except fill and decap, well taps and tie
cells included, plus the area of the macros without their halos, over the core area. The
core area is the box of the placement rows. It therefore includes the row left out along
PD_LANE's south edge and the rows cut away under the macros and their halos, which
leaves 38,049 um2 of rows in the box. The utilization check of the sign-off run reads
these figures from the final DEF.

.. list-table:: Utilization of the final layout of release 1.0.1
   :header-rows: 1

   * - Item
     - Instances
     - Area (um2)
   * - standard cells counted
     - 103,319
     - 16,342.4
   * - of these, well taps
     - 7,973
     - 232.5
   * - macros
     - 11
     - 9,831.4
   * - fill and decap, not counted
     - 152,946
     - 21,706.9
   * - core
     -
     - 49,772.6
   * - utilization, cells and macros over the core
     -
     - 52.59%

Without the well taps, as the final floorplan check counts them, the standard cells come
to 16,110 um2 and utilization to 52.12%. The final layout of release 1.1 counts 103,756
standard cells of 16,445.0 um2, 52.79%, and a PD_LANE density of 58.00%
(runs/release-1.1.rst).

The upper bound of 53% allows 26,379.5 um2 of counted cells and macros, 205.7 um2
(0.41 point) more than release 1.0.1 holds. A scan flop takes 0.405 um2 on the final
layout: an SDFHx1 of 0.365 um2 with 11% for the clock tree and repair. The headroom for
new lane logic is therefore about 500 scan flops (508) and no logic over the three
lanes, or about 170 flops per lane. PD_LANE's own bound of 60% leaves 607 um2, so
utilization limits lane growth first.

Fixed positions
---------------

PD_LANE's box, the signal pins and the bump grid were derived for the netlist of release
1.0.1 by the rules below, and are now fixed data of the layout scripts. A change of the
lane's area moves none of them and changes PD_LANE's density instead. Under the rules,
150 to 200 um2 more expected lane area would have lowered the south edge to 61.02 or
60.75 um. That would have moved the 22 or 27 data-in and fetch pins above the new upper
limit, and at 60.75 um every bump by 0.5 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Fixed position
     - Derived by
   * - PD_LANE
     - x 2.160 to 229.716 um, y 62.370 to 183.600 um
     - the expected lane area at 58% beside the history SRAMs' keep-outs, in whole rows
   * - signal pins other than the pass-through bus
     - release 1.0.1's pin map, 512 pins
     - the pin placer after a first placement, on the sides given below
   * - bump grid
     - first centre at (13.5, 27.5) um, 6 columns and 4 rows
     - the offset nearest the centred grid that keeps the pads clear of PD_LANE's edges

PD_LANE takes the core's west and north edges and the corridor's west edge. Its height
was sized for the expected lane area after repair: the synthesized area of the lane
cells with 0.0729 um2 per flop for scan, 11% for the clock tree and repair, and five
BUFx2 (0.0729 um2) per history SRAM input for hold, which came to 13,198 um2. The lanes
were sized for 58% against the bound of 60%, since they grow a little more than the
rest. Each history SRAM keeps out its box with the 1.08 um halo on the three sides that
face the lane, (16.72 + 2 x 1.08) x (84.00 + 1.08) = 1,606.3 um2. The region needed
13,198 / 0.58 + 3 x 1,606.3 = 27,574 um2, or 121.17 um over its width of 227.556 um,
which was rounded up to 449 rows of 0.27 um (121.23 um). Its south edge is
183.60 - 121.23 = 62.37 um.

The pass-through pins follow their own rule (section Pass-through bus). Every other
signal pin was placed by the pin placer on M4 or M6, at least two tracks apart, after a
first placement. The data-in and fetch pins lie on the west edge between 2 um above the
core and 2 um below PD_LANE (4.16 to 60.37 um), ``clk`` and ``rst_n`` also on the west
edge, and the hit, APB, rail handshake, scan and ``test_mode`` pins on the east edge.
The floorplan still runs the pin placer on these rules as a start for the first
placement, because that placement reads the pins and the release was built from that
start. The placement stage then puts each of these pins at its centre in release
1.0.1's pin map (kept in flow/frozen/), with the placer's shape for its layer
(0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6). A port missing from the pin map, or a
port of the map that the design lacks, stops the placement stage.

The bump grid's first centre was searched on each axis in steps of 0.5 um, from half a
pad (8 um) to the last position that keeps every pad on the die. The position nearest
the centred grid was taken among those that keep every bump centre at least one pad
(16 um) from PD_LANE's edge across that axis, or where none does, the position farthest
from it. Across x this gave 13.5 um, which puts the column at 213.5 um 16.2 um west of
the region's east edge. Across y no position keeps 16 um from the south edge at
62.37 um, and 27.5 um, the last on the die, leaves 15.1 um to the row at 77.5 um.

The floorplan script prints the expected lane density of the current netlist in the
fixed box, 58.0% for release 1.0.1 (13,198 um2 over 22,768 um2 free). The utilization
check holds the final layout's lane density to at most 60%. It counts the standard cells
of the group PD_LANE, that is the lanes' logic with the clock gates, tree and repair
buffers that joined the domain and the tie cells, over the region's area less the
keep-outs of the macros in the group as above. Well taps, fill and decap join no group
and are not counted. In release 1.0.1, 75,930 lane cells of 13,053.2 um2 lie over
27,586.6 - 4,818.9 = 22,767.7 um2 of free area, a density of 57.33%.

The frozen-floorplan check of the sign-off run compares the final layout's pin map, the
hand-off bump map and the final DEF's die area and regions with copies taken from
release 1.0.1's build, and fails on any difference or on a missing or unreadable file.
``make frozen-reference`` writes these copies into flow/frozen/, and refuses a final DEF
whose checksum is not the release's (62893f23).

Spare cells
-----------

Spare gates for metal-only changes stand in clusters on a regular grid over the
standard-cell rows of each supply. Every input of a cluster is on the cluster's own
tie-low cell, and every output is open. The cells are the LVT flavour at the kit's
smallest sizes, which the dont-use list otherwise keeps out of synthesis and repair. A
change that needs more drive takes the AND2 or the buffer.

.. list-table:: Contents of a cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area each (um2)
   * - NAND2
     - NAND2xp5_ASAP7_75t_L
     - 2
     - 0.058
   * - NOR2
     - NOR2xp33_ASAP7_75t_L
     - 2
     - 0.058
   * - inverter
     - INVx2_ASAP7_75t_L
     - 2
     - 0.058
   * - AOI22
     - AOI22xp5_ASAP7_75t_L
     - 1
     - 0.087
   * - OAI22
     - OAI22xp5_ASAP7_75t_L
     - 1
     - 0.087
   * - AND2
     - AND2x2_ASAP7_75t_L
     - 1
     - 0.087
   * - buffer
     - BUFx2_ASAP7_75t_L
     - 1
     - 0.073
   * - tie-low
     - TIELOx1_ASAP7_75t_L
     - 1
     - 0.044

A cluster is 11 cells of 0.729 um2 in 2.7 um of one row. It holds no flop. A tied-off
flop would be an unclocked register that stays unknown in the four-state and isolation
simulations and that the scan and unclocked-pin checks refuse, and a clocked one would
change the scan chains and the clock tree. State for a later change therefore comes from
bits [7:1] of the ECO_CTRL register at 0x054, and a change that needs a new flop, such
as a new pipeline stage, needs new base layers.

Every standard cell must have a cluster on its own supply within 25 um, measured as the
straight-line distance between the centre of the cell and the centre of the cluster. A
cluster at the centre of each cell of a grid of pitch p reaches the corners of that cell
at p/√2, so the pitch may be at most 25√2 = 35.4 um, taken as 35 um. Each supply's area
is divided into as many equal columns and rows as a pitch of 35 um needs, with a node at
the centre of each cell of the grid.

.. list-table:: Spare grid
   :header-rows: 1

   * - Area
     - Box (um)
     - Columns x rows
     - Pitch (um)
     - Clusters
     - Reach at a cell's corner (um)
   * - PD_LANE, on VDD_LANE
     - x 2.16 to 229.72, y 62.37 to 183.60
     - 7 x 4
     - 32.51 x 30.31
     - 28
     - 22.2
   * - VDD, south of PD_LANE
     - x 2.16 to 276.48, y 2.16 to 62.37
     - 8 x 2
     - 34.29 x 30.11
     - 16
     - 22.8
   * - VDD, east of PD_LANE
     - x 229.72 to 276.48, y 62.37 to 183.60
     - 2 x 4
     - 23.38 x 30.31
     - 8
     - 19.1

The 52 clusters add 37.9 um2 of cells, 0.08 point of utilization, and the 28 lane
clusters add 20.4 um2 to PD_LANE, 0.09 point of its density. Each cluster is placed on
the free row sites of its supply nearest to its node, clear of the macros' halos, the
blockages and the pass-through fences, so a node that falls on a summary bank or a
history SRAM moves to the macro's edge, into a bank channel or the spine. The rows
between lane 2's history SRAM and PD_LANE's east edge are 1.1 um wide. No cluster fits
there, and a cell there would stand about 30 um from the nearest lane cluster, so these
rows are blocked for placement between their end caps.

Cells are named spare_SUPPLY_COLUMN_ROW_KIND_N, for example spare_lane_4_1_nand2_0 or
spare_vdd_0_3_and2_0, and the tie-low spare_SUPPLY_COLUMN_ROW_tielo drives the net
spare_SUPPLY_COLUMN_ROW_low. SUPPLY is lane or vdd. Columns count from the west edge of
their area, and rows from its south edge, except that the VDD rows count on from the
south area into the east one (rows 0 and 1 south of PD_LANE, 2 to 5 east of it). The
lane clusters belong to the group PD_LANE and to the lane domain of the power intent,
and run from VDD_LANE. The VDD clusters along PD_LANE's boundary (row 1 of the south
area and column 0 of the east area) offer their AND2 as a spare clamp, for a change
whose net leaves the lane domain, and a change on an always-on net takes VDD spares
only.

The floorplan stage places the clusters after the macros and the well taps and before
global placement (flow/spares.tcl). They are fixed and dont-touch with their tie nets,
so timing repair, buffer removal, the clock tree builder and fill leave them as placed,
and they count in utilization and in PD_LANE's density. The floorplan check, on the
placed and the final layout, counts the clusters by supply and their cells by kind, and
requires every spare to be fixed, in its own region and on its own supply, with every
input on its cluster's tie-low, every other output open, and no pin on a scan chain. It
measures the distance above for every standard cell and fails beyond 25 um. On the final
layout the largest distance is 23.2 um on VDD_LANE, at a lane 1 cell beside its history
SRAM, and 22.5 um on VDD, at a port buffer on the west edge.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Contents
   * - ``clk``
     - 1.0 ns
     - 30 ps, 10 ps
     - all datapath logic, macros, lanes (through one clock gate per lane)
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 300 ps, 10 ps
     - the APB slave's half of the register crossing

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast
corners, with 5% on-chip variation on cells and nets and 10% on the macros, whose view
is typical only. Figures that rest on the macros' typical-only view are estimates.

Each lane's clock gate is enabled while the lane holds a block or has a response
outstanding, while BIST uses its macro, and while the power sequencer holds the lanes in
reset after power-up. Each summary bank's clock is gated to its access cycles. Every
clock gate's test enable is driven by ``scan_en``.

Crossings
---------

Every register access crosses from ``pclk`` to ``clk`` as a four-phase request and
acknowledge. Address, write flag and write data are held while the request is high, and
read data and the error flag are held while the acknowledge is high. The clk side acts
only on a rising request after it has seen the request low since its own reset.
``rail_ack`` is asynchronous and passes a two-flop synchronizer. The reset of each domain
is synchronized into the other. The power sequencer also takes ``presetn`` straight from
its port through a two-flop synchronizer on ``clk``, so that a reset of both domains
together, as at power-on, can clear ``rail_req`` (section Power sequence). No
synchronizer stage carries a reset.

Clock gating of the always-on units
===================================

Registers on VDD load only when their data is used, so that they and the wires behind
them stay still while the engine is idle. AXI4-Stream lets the sender change
``din_tdata`` while ``din_tvalid`` is low, so a register slice that loads in every cycle
switches with whatever the port carries. The registers below load on the listed enable
and hold their value otherwise. Their control flops (``in_valid``, the valids of the
output slice, ``trigram_read`` and the probe's read stages) still load in every cycle
and are reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Loads when
   * - ``din_stage``, input slice
     - ``in_data``, ``in_keep``, ``in_tid``, ``in_last``
     - 292
     - ``din_tvalid`` is high
   * - ``din_stage``, output slice
     - ``sum_beat_data`` (also ``lane_beat_data``), ``lane_beat_bytes``,
       ``lane_beat_last``, ``lane_beat_first``
     - 264
     - a beat is passed on (``to_summary``, or ``to_lane`` without ``stale``), which
       sets ``sum_beat_valid`` or a bit of ``lane_beat_valid`` after the edge unless
       reset clears them in that edge
   * - probe unit
     - ``trigram``
     - 24
     - the walk reads a trigram (``walk_read``), as ``trigram_read`` is set
   * - probe unit
     - ``read_and``
     - 64
     - the probe read is in its second stage (``stage2_read``), the cycle after the
       banks' read, as ``stage3_read`` is set

Synthesis turns each enable shared by 16 or more register bits into ICGx1 clock gates
of at most 16 flops each: 19 for the input slice, 17 for the output slice, 2 for
``trigram`` and 4 for ``read_and``. No data multiplexer per bit is used, because the
register's clock pin would still toggle. Every new gate's test enable is joined to
``scan_en`` in layout, as for the other inferred gates, and the gated flops stay in
their scan chains. The probe unit's ``survivors`` (64 bits) also loads only on
``probe_done``, behind four more of these gates. Unlike the registers of the table it is
cleared by the core reset, so it is never unknown.

A held register is unknown from power-up until its first load. Every read of one is
qualified by its valid: ``in_data``, ``in_keep``, ``in_tid`` and ``in_last`` are read
only with ``in_valid`` (flush match, accepted beat, response length, tag check), the
output slice only with ``sum_beat_valid`` (the probe unit's ``bank_wdata``) or
``lane_beat_valid`` (the lanes' input buffers), ``trigram`` only through
``trigram_read``, and ``read_and`` only when ``stage3_read`` is set. None of them is
reset or loaded during reset. The isolation simulation fails a flop that is unknown in
the power-cycled copy and known in the reference copy, and these registers are outside
PD_LANE and the same in both copies. The four-state reset check judges control outputs,
which none of these registers reaches without its valid. Both simulations run on the
final netlist.

The load and hold rules above are checked on the RTL by two checkers bound into
``din_stage`` and the probe unit (tb/tb_held_registers.sv, tb/tb_probe_registers.sv).
Sign-off refuses a bench that reaches inside the design, so they are not in the bench's
file list: ``make held-registers`` runs every bench run with them added, and ``make
held-bad`` requires them to refuse copies of the RTL whose enables are held at 1, which
no port shows. They have no target in the flat netlist and do not run there.

The enable of the input slice comes from ``din_tvalid``, whose input delay is 450 ps,
and ends at clock gates whose clock arrives ahead of the register leaves, so that path
is shorter than the port register's own. The port registers keep their port budgets and
the skew limit at port registers (50 ps). The in_keep to lane_ended path, the worst
always-on path of release 1.2 (+47.6 ps in ``lanes_off``), starts at a register that
is now behind a gate.

Resets
======

Each domain has a reset synchronizer that asserts asynchronously and releases
synchronously, followed by two plain flops. Every other flop resets synchronously from
the last of these, so the asynchronous assertion never reaches synchronous logic or a
port untimed. The kit's scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n`` alone
     - 60 ns, with both clocks running
     - the whole clk domain: search and BIST stop without an end record, lanes are
       clamped, reset and powered down once ``rail_ack`` has answered ``rail_req``, hit
       buffers are emptied; after release one flush is sent before any other fetch
       request; an APB access whose access phase began before the APB slave sees the
       reset ends with ``pslverr``
   * - ``presetn`` alone
     - 60 ns, with both clocks running
     - the APB slave only; a search or BIST goes on and the registers keep their values
   * - both together
     - 60 ns
     - both of the above, the flush counter, and ``rail_req`` whether answered or not

The 60 ns cover the four clk stages of the reset pipeline, the two pclk stages in which
the APB slave sees the clk-domain reset, and one pclk cycle to end the access in
progress, with margin.

A port's handshake outputs are held inactive while the logic behind it is in reset:
``din_tready``, ``fetch_valid`` and ``hit_tvalid`` fall within a cycle of the clk domain
entering reset and stay low while it is in reset, and ``pready`` stays low for new
accesses until the clk domain is out of reset.

Flush after reset or abort
--------------------------

Responses to requests issued before a reset or abort can still arrive afterwards. After
``rst_n`` or an abort, ``din_stage`` sends one flush request carrying a 14-bit flush
number and discards every beat until the empty beat that echoes that number. The flush
counter is cleared only where the resets of both domains overlap in the clk domain
(interface specification, section Flush), so an old flush's echo never ends a later
flush.

Power domains
=============

PD_LANE is one rectangle holding every lane and its history SRAM, with its own VDD_LANE
grid. VSS is shared and joined in metal. Every lane output that enters PD_TOP, the lane
scan-outs included, passes a library gate in PD_TOP that holds it at its inactive level
(0) while the lanes are isolated. Inputs into PD_LANE need no clamp. Each lane's clock
gate drives only its lane, so it belongs to PD_LANE and is placed in the lane's rows. The
power intent is upf/grep_engine.upf.

Power sequence
--------------

.. list-table::
   :header-rows: 1

   * - State
     - ``rail_req``
     - Lanes
     - Leaves when
   * - wait for ack low (reset state)
     - kept from before the reset until synchronized ``rail_ack`` is 1, then 0
     - clamped, in reset, clock off
     - ``rail_req`` and synchronized ``rail_ack`` are 0
   * - off
     - 0
     - clamped, in reset, clock off
     - a search or BIST is started
   * - wait for ack high
     - 1
     - clamped, in reset, clock off
     - synchronized ``rail_ack`` is 1
   * - reset
     - 1
     - clamped, clock on, reset held 16 cycles
     - 16 cycles
   * - release
     - 1
     - clamped, out of reset
     - 2 cycles
   * - on
     - 1
     - open (STATUS.LANES_ON)
     - no search or BIST, every lane idle, end record accepted, RAIL_HOLD 0
   * - stop
     - 1
     - clock off, then clamped and in reset
     - 2 cycles
   * - wait for ack low
     - 0
     - clamped, in reset, clock off
     - synchronized ``rail_ack`` is 0

``rail_req`` changes only when the synchronized ``rail_ack`` equals it, through a core
reset too. Only a core reset while the synchronized ``presetn`` is low clears it at
once, which also gives it a known value from power-on. A start during power-down is
served once the lanes are off, by a new power-up. After ``test_mode`` is set, library
gates after the sequencer open the clamps, hold ``rail_req`` high and release the lane
reset, so that scan shift reaches the lane chains.

In the ``lanes_off`` timing mode, case analysis holds the clamps on and the lane clock
enables low.

Test
====

Scan
----

Every flop is on a scan chain except those listed below. No chain mixes supplies or
clocks. Lane chains stay inside PD_LANE and leave through a clamp. Shift runs at 100 MHz
on both clock ports, with ``scan_en`` and ``test_mode`` high.

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
   * - 0 to LANES-1
     - lane l, on its gated clock, VDD_LANE
   * - LANES, LANES+1
     - clk-domain flops on VDD
   * - LANES+2
     - pclk-domain flops on VDD

Shift time follows the longest chain, and the lane chains set it (6,346 flops each in the
three-lane build of release 1.1, 6,204 in release 1.0.1, against 2,317 and 2,318 in the
two clk-domain chains). The lane flops
are kept one chain per lane because a chain that leaves PD_LANE must end through an
isolation clamp, and the design has exactly one clamped scan output per lane
(``scan_out[0]`` to ``scan_out[LANES-1]``). The lane flops can therefore be split over
LANES chains at most, and no other split of them shortens the longest chain. Spreading
them over four chains of about 4,650 flops would need a fourth clamp on
``scan_out[LANES]`` in the RTL, which would cut shift time by a quarter.

.. list-table::
   :header-rows: 1

   * - Flops left off the chains
     - Reason
   * - the two asynchronous flops of each reset synchronizer
     - the kit has no scan flop with an asynchronous reset

Memory BIST
-----------

BIST runs March C- on every macro, one at a time, started over APB, after powering the
lanes up: summary banks 0 to 7, then the history SRAMs of lanes 0 to LANES-1. The
elements are w0 up, (r0, w1) up, (r1, w0) up, (r0, w1) down, (r1, w0) down and r0 up,
with all-zeros and all-ones words. Every read word enters a 32-bit multiple-input
signature register in 32-bit slices, low slice first, one slice per cycle, so no two bits
of one word are ever XORed together (an address fault that returns an all-ones word for
an all-zeros word changes the signature). The register implements x^32 + x^22 + x^2 + x +
1 in Galois form, starts at all ones and is read by software from BIST_SIGNATURE. For a
nonsingular register of R bits the aliasing probability tends to 2^-R ("Parallel
self-test and the synthesis of control units", section 4, Lemma 3), so about 2.3e-10 here.

The simulation model of the summary bank has a fault hook for the bench. With the
plusarg ``+sram_fault``, every bank returns, for a read of an address whose bits 7:4 are
0001, the word stored at the neighbouring address, the read address with bit 0 inverted.
The signature must then differ from the fault-free one.

Simulation models
=================

The kit's SRAM models OR each write into the old word and drive read data unknown
whenever chip enable is low. The project uses its own models (sim/) with a plain write,
read-first behaviour and read data held while chip enable is low, in every simulation.
The design uses read data only in the cycle after a read.

RTL freeze
==========

The RTL is frozen as of commit b751baf, the last change that a bench run or a
sign-off report called for (an abort after the end record is committed is ignored).
Later RTL changes need a reason from a report, a review or a failing test. The lane rate
revision of release 1.1 (the command skid, the walk without its idle cycle and writes
from six waiting words) is the one change since, for the margin that runs/lane-rate.rst
found missing. It moved no pin, region or bump (section Fixed positions).
The blocks-fetched register (section Blocks fetched) entered release 1.2 as a functional
ECO on release 1.1's routed database and joined the RTL in release 1.3. The load enables
of release 1.3 (section Clock gating of the always-on units) are the other change, made
for the always-on rail's idle power that the power table of release 1.1 showed.
REVISION and ECO_CTRL (section Revision and ECO control) entered in release 1.4, so
that parts that differ by a metal-only change can be told apart and such a change has
state to draw on. RAIL_HOLD (ECO_CTRL bit 0), first made as metal revision 1 of release
1.4 for software that runs short searches back to back, is part of the RTL, and
REVISION reads 1. Five repairs follow failing bench tests (section Verification): a
core reset cuts an APB access that waits behind the one before it, a core reset keeps
the rail handshake's phase, requests count as outstanding from their handshake, first
chunk requests leave in survivor order, and SURVIVORS reads the mask of the last probed
column.

Blocks fetched
==============

BLOCKS_FETCHED counts the blocks whose first chunk request was transferred in the
current or last search (interface specification, section Registers), so that software
can see how well the summaries prune. SURVIVORS shows only the last column's mask.

The block scheduler has a registered strobe, ``u_sched.first_chunk_sent``, which is
set for one cycle by each transfer on the fetch port with ``fetch_req[47:46]`` = 1 and
``fetch_req[20:14]`` = 0. The engine-side register block has a 23-bit counter on
``clk``, ``u_regs.u_engine.blocks_fetched``, which is cleared by the registered start
pulse (``search_start``) or the core reset, steps on the strobe and is read through the
block's read multiplexer at 0x04C. The strobe is taken from the port's handshake rather
than from the scheduler's arbitration, so the count follows what the memory system
received, including the requests that still leave after an ABORT. A strobe taken from a
register that holds while ``fetch_ready`` is low would count a block once for every
cycle of the stall.

Release 1.2 added the register as a functional ECO of 171 cells on release 1.1's final
layout, with its own sign-off configuration, and that release is rebuilt from its own
commit (README). From release 1.3 the register is ordinary RTL, synthesized and laid out
with the rest of the design.

The bench counts the first chunk transfers at the fetch port itself and compares
BLOCKS_FETCHED with that count in every run. It compares with the reference model only
after uninterrupted searches, because an ABORT lets the requests already in the fetch
port go out. One case holds ``fetch_ready`` low after a first chunk transfer. The
largest search of the bench (run ``many``) fetches 1,024 blocks and sets counter bits up
to 10, so the counter's step over all 23 bits is proven by k-induction (``make
counter-proof``, which must refuse a counter whose bit 15 never sets). ``make
counter-bench-bad`` requires the bench to refuse three faulty counters.

Revision and ECO control
========================

Spare gates for metal-only changes stand in the standard-cell rows of both supplies
(section Spare cells), and two registers of the engine-side register block, both on
``clk``, serve the changes that use them (interface specification, section Registers).

REVISION (0x050) reads the metal revision in bits [7:0]. Each bit comes from its own
``metal_tie`` wrapper, ``u_regs.u_engine.g_revision[i].u_tie``, which holds a tie-high
cell (``u_high``) and a tie-low cell (``u_low``) of which only the one that the
parameter selects drives the bit. A metal-only change sets a bit by moving its net from
one tie to the other, so the revision needs no logic and no new cell. The RTL sets
revision 1 (``METAL_REVISION`` in rtl/engine_regs.sv), the revision that has RAIL_HOLD.

ECO_CTRL (0x054) is an eight-bit register with a write decode of its own, outside the
configuration range that SEARCH_BUSY protects, so software can set it at any time. Bit
0 is RAIL_HOLD, which enters the power sequencer's idle term (``all_idle``), so no
power-down starts while it is 1. Bits [7:1] only feed the read multiplexer. A
metal-only change that needs a mode bit or a chicken bit takes it from those bits,
through spare gates, because no spare flop is placed. A change that needs a new
pipeline register, or state that ECO_CTRL cannot give, needs base layers. The register
is cleared by the core reset and kept through an APB reset alone, like the other
configuration registers, so a change built on it never needs a new reset path from
``presetn`` into the ``clk`` domain.

Verification
============

The top-level testbench (tb/grep_engine_tb.sv) checks every hit record against the
reference model (model/) on the cases in tests/cases/, in twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - workload
     - four columns of log text, every block surviving, 64-cycle fetch latency; gives
       ``lane_bytes_per_cycle`` and the peak window
   * - basic
     - pruning, overlapping literals across group boundaries, short last block, random
       stalls, register rules, REVISION and ECO_CTRL read, written and written during a
       search
   * - malformed
     - every error code, an empty block, blocks of exactly 128 and 256 bytes, and
       responses of 1 to 4 beats carrying the tag of a chunk or summary request that
       waits with ``fetch_ready`` low, which must be discarded with TAG_ERROR set
   * - offsets
     - match offsets 1 to 48 and longer at every word alignment
   * - resets
     - each reset alone and both together in mid-traffic at the minimum length, swept
       over a register access, an access in the first cycle after each, the stale
       flush case, ECO_CTRL cleared by ``rst_n`` and kept through ``presetn``, and
       ``rst_n`` from 8.5 ns before to 8.5 ns after the setup phase of the second of two
       writes with no idle cycle between them, which must end with ``pslverr`` and
       leave no effect
   * - random_start
     - a search from a random start state
   * - power
     - a start in each phase of the rail handshake, RAIL_HOLD set while the rail is
       off and during a power-down, cleared while idle and during a search, cleared by
       ``rst_n`` and kept through ``presetn``, and ``rst_n`` during a power-up with a
       power manager that answers each edge of ``rail_req`` in turn 1,500 to 5,000
       cycles late, with no edge of ``rail_req`` unanswered and LANES_ON never set
       while VDD_LANE is off
   * - bist, bist_fault
     - the fault-free signature, and a changed one with the SRAM model's fault hook;
       ECO_CTRL written during a self-test
   * - abort
     - abort at several points of a search, then a full search, and ABORT while a
       request waits with ``fetch_ready`` low, so that it is transferred while the
       flush waits behind it
   * - many
     - a search of 1,024 short blocks, with BLOCKS_FETCHED read every 300 cycles, and
       one column of 64 surviving blocks of 200 literal bytes (two chunks each) with
       responses 1 to 80 cycles late
   * - banks
     - two columns in which each bank alone prunes one block that holds hits, searched
       with one-cycle and with random fetch latency; then ABORT at 33 points around the
       end of the first column's summary load, at least five of them while the banks are
       read, each followed by START as soon as the end record is taken, and SURVIVORS
       and SURVIVORS_HI read back to back through a search of 24 columns whose summaries
       have 97% of their bits set

Every run also checks BLOCKS_FETCHED against a count of first chunk transfers taken at
the fetch port, and against the model's count after every uninterrupted search, that
first chunk requests leave in ascending survivor order, and that no chunk request or
record is transferred while ``rail_ack`` is low. The many run's long-block column and
the banks run's dense columns are generated in the bench rather than by the model.

``make repairs-bad`` requires the bench to refuse seven copies of the RTL, each with
one fault in the run that holds its test: an access phase not cut by a core reset
first seen in IDLE, the same in WAIT_LOW, ``rail_req`` dropped by a core reset before
its answer, requests recorded before their handshake, a request recorded while a flush
waits behind it, first chunk requests out of survivor order, and SURVIVORS read from
the mask being built (tests/repairs/). ``make rail-hold-bad`` requires the power run
to refuse five copies with RAIL_HOLD ignored, stopping a power-up, starting one, lost
in an APB reset alone or kept through a core reset alone (tests/rail_hold/).

Because banks k and k+4 agree on every summary made by the rule (section Probe), a
probe unit whose AND leaves out one bank passes every run on such summaries. The banks
case therefore sets, for each bank, the bit of the missing trigram in the other seven
banks of one block's summary. ``make probe-bad`` requires the banks run to refuse eight
copies of the probe unit, each of which leaves one bank out of the AND (tests/probe/).

The banks run's two guards of its own are each seen to fail alone. ``make banks-bad``
requires the banks run to stop on the idle-port guard with a probe unit that reports
done at the end of its first literal, and on the abort guard with a scheduler that
holds an ABORT until the probe is done (tests/banks/). The first copy still finds the
right survivors, because every block of the case holds the other three literals.

The project's own netlist checks (scripts/) run on the final netlist: a scan shift
through every chain, a four-state reset check of the control outputs, the isolation
simulation through an off-on cycle with every PD_LANE cell's outputs and state unknown
while the rail is off, and BIST of every macro.

Directed lane cases
-------------------

The directed lane cases hold one lane at the block boundaries and bad offsets that its
far source reads must survive (section Block boundaries and errors). They are generated
by ``python3 -m model.directed_cases`` into tests/directed/ and run on a lane-level
testbench, because the top-level testbench cannot keep a lane's block end waiting while
the same lane takes its next block. A checker bound into the lane compares the decoded
stream at the copy engine's group output with the model, block by block, requires each
case's situation to be reached, and requires the lane idle at the end with its word
queue and prefetch list empty. Every hit entry is compared with the model's records, and
a lane that is not idle after 50,000 cycles fails.

.. list-table::
   :header-rows: 1

   * - Case
     - Situation
     - Checked
   * - held_end
     - the end of a block of 4,000 bytes waits behind hit back-pressure with 250 words
       written, while the next block, in the same lane, queues a far match from its
       words 3 and 4
     - the situation is seen, and the next block's bytes come from its own words
   * - cut_match
     - the last far match of a block is cut from 60 and from 300 bytes to the 6 bytes
       left, once with its end held, each followed by a block whose first far match
       reads its words 0 and 1
     - both cut matches are executed, and no word of the cut match heads the next
       block's word queue
   * - bad_offsets
     - a match of offset 0, and one of offset 300 at byte 196, each parsed while the
       end of a held block waits
     - errors 1 and 2 are reported, the walk ends, and the next block decodes

``make directed`` runs the cases on rtl/ and ``make directed DIRECTED_RTL=FOLDER`` on a
patched copy in FOLDER/rtl. ``make directed-bad`` must see held_end fail with a walk
that takes a block end entry before the end executes.

Mutants that no legal stimulus shows
------------------------------------

Four drawn mutants survive the bench. Each was applied by hand to a copy of the RTL and
run through all ten runs with three seeds, with the ports compared cycle by cycle
against the unmutated design, and none changed a port.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - lane_copy_engine, ``word_reach > 16`` with bit 0 inverted
     - The comparison is used only when seven completed words wait for the SRAM, a state
       that cannot be reached: while six or more wait, the write takes the port every
       cycle and at most one word completes per cycle. ``make backlog-proof`` proves at
       most six waiting words by k-induction on the module alone, and ``make
       backlog-proof-bad`` finds a trace to six. Release 1.0.1 took the port from four
       words, with the same argument for a bound of four.
   * - lane_input_buffer, bit 2 of the response byte count stuck at 0
     - Only the last beat of a response may be partial, so the count before the last
       beat is always a multiple of 32.
   * - lane_power_seq, clamp release one cycle early
     - In that cycle every lane output is still at its reset value, which equals its
       clamped value.
   * - clock_gate, test enable inverted on a lane's gate
     - With ``scan_en`` low the gate stays open and only clock power changes. With
       ``scan_en`` high it would stop that lane's chain, but the chains exist only in
       the final netlist, where the scan shift simulation covers them and the RTL
       mutant does not reach.
