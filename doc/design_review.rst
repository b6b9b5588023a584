=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding is a concrete case worked
through the plan. Severity S is serious and m minor. The last column names the bench
run (``+test=NAME`` of tb/grep_engine_tb.sv) or the flow run that covers the finding.
A second reading of the plan added D1 to D3, a review of the signed-off layout
added L1 to L7, trials of a smaller lane on the released bench added W1 and W2, and
the review of the lane rate revision (release 1.1) added X1 to X5 and m1 to m3, and
the review of the blocks-fetched ECO (release 1.2) added Y1 to Y4, and the review of
the always-on power revision (release 1.3) added Z1 to Z3 and z1 to z5. G1 and G2 are
bench gaps that release 1.3 left open and release 1.4 closes, and the review of the
design for metal-only changes (release 1.4) added AA1 to AA3 and aa1 to aa5. BB1, BB2
and bb1 to bb3 are defects of release 1.4's RTL seen at the ports, which release 1.5
repairs.

.. list-table::
   :header-rows: 1
   :widths: 5 4 40 35 16

   * - Id
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R1
     - S
     - One 512-beat summary response holds the in-order data-in port, and an 8-beat lane
       buffer runs dry, so each lane idles about 340 cycles a column (5.82 B/cycle).
     - Summaries load as 128 requests of four beats, at most two outstanding, and a lane
       chunk request wins arbitration.
     - workload (``lane_bytes_per_cycle`` over columns whose load overlaps decode)
   * - R2
     - S
     - A lane gets its next block only after it finishes decoding, so every block start
       waits the fetch latency (5.54 B/cycle at 50 cycles).
     - A lane is free for its next block once the last response of the current block is
       in its buffer. The specification states the 64-cycle latency the buffer covers.
     - workload at 64 cycles of fetch latency
   * - R3
     - S
     - One SRAM port: an unaligned 16-byte match needs two reads and a write, offsets 9
       to 20 stall on a just-written word, one literal and an 8-byte match give 4.5
       B/cycle.
     - 128 decoded bytes in flops, four prefetched read words and reuse of the last, the rate derived in
       port cycles per sequence.
     - workload; offsets (offsets 1 to 48 and longer at every word alignment)
   * - R4
     - S
     - Only the oldest lane is drained; an 8-entry queue stalls a younger lane after 1/8
       of its block.
     - Per-lane buffers of 16 compact entries for the stated density of one hit per 256
       bytes.
     - workload
   * - R5
     - S
     - Hit queues inside a gated lane: a short last block's hits are never drained, and a
       power-down with ``hit_tready`` low loses hits.
     - Hit buffers in PD_TOP on the free-running clock; power-down only after the end
       record is accepted.
     - basic (short last block, ``hit_tready`` held low at search end)
   * - R6
     - S
     - The kit's SRAM models OR writes into the old word and read unknown with chip enable
       low, so second blocks, later columns and March C- read wrong data.
     - Own models with a plain write in every simulation; read data used only in the
       cycle after a read.
     - every run (several columns and blocks per lane); bist
   * - R7
     - S
     - In scan shift the sequencer's flops shift, so the clamps toggle with pattern data
       and ``rail_req`` toggles at the port.
     - Gates forced by ``test_mode`` after the sequencer.
     - scan shift simulation on the final netlist (scripts/)
   * - R8
     - S
     - After ``rst_n`` alone the ``rail_ack`` synchronizer reads low at once and a start
       raises ``rail_req`` while the real acknowledge is still high.
     - ``rail_req`` changes only when the synchronized acknowledge equals it; reset state
       is request low, clamped, waiting for acknowledge low.
     - power; resets
   * - R9
     - S
     - BIST starts, the lanes power up, but "no search and lanes idle" powers them down
       again and the history SRAMs read clamped zeros.
     - BIST holds the rail and the lane clocks; BIST and search refuse each other with
       ``pslverr``.
     - bist (started from lanes off)
   * - R10
     - S
     - After ``rst_n`` alone, responses to old requests are taken as new; a toggle
       crossing fires when either side resets alone; a START completes while the clk
       domain is in reset.
     - Flush on a spare tag after reset or abort; four-phase crossings whose reset value
       means no request; ``pready`` held low while the clk domain is in reset.
     - resets
   * - R11
     - S
     - Literals "abcdefgh" and "abc" at one offset but decided in different cycles leave
       out of order.
     - A start position is decided only when the 7 following bytes are decoded or the
       block ends.
     - basic (overlapping literals across group boundaries)
   * - R12
     - S
     - IR drop judged at the whole workload's power, far below peak for VDD.
     - Power window locked to one summary load while every lane decodes; 2.4% there.
     - sign-off ir with the window ``peak_start_ns`` to ``peak_end_ns``
   * - R13
     - S
     - The lane band holds about 74% of the cell area at 86 to 98% density after repair.
     - Lane band sized for at most 60% local density after repair; lane estimate 11,000
       cells.
     - floorplan check (scripts/check_floorplan.tcl)
   * - R14
     - S
     - An outline sized from synthesized area ends at 55 to 58% after scan, tree, repair
       and hold buffers.
     - Utilization defined on the final routed layout, outline from a final-area
       estimate.
     - utilization check on the final layout
   * - R15
     - S
     - Folding a read word into 32 bits hides an address fault that returns all ones for
       all zeros.
     - Read data enters the MISR in 32-bit slices over successive cycles.
     - bist_fault
   * - R16
     - m
     - Bank channels of 12 um get no taps.
     - Channels of at least 14 um.
     - sign-off placement taps; early run
   * - R17
     - m
     - Loading column c+2 overwrites a held mask; matcher window not cleared; cross-block
       occurrences; start during a search; clamps to 0 on active-low flags; a missing
       response hangs; read-path budget line.
     - Summary requested only with a mask slot free; window cleared at block start;
       cross-block occurrences not reported; START refused during a search; no
       active-low lane output; ABORT with flush; budget corrected.
     - workload; basic; abort
   * - R18
     - m
     - The locked ceiling of 100,000 cells read as relaxing the 50,000 target.
     - None needed: ``LANES`` sets the size.
     - first synthesis (runs/synthesis.rst)
   * - D1
     - S
     - ``rst_n`` alone pulses while an APB write to a clk-side register waits for its
       acknowledge. The acknowledge returns to 0 while the request stays high, the
       receiver waits for the request to fall first, and ``pready`` never rises. A reset
       first synchronizer stage shows a false low instead and a START runs twice.
     - The clk-domain reset is synchronized into ``pclk``. On seeing it the slave drops
       its request, ends the access with ``pslverr`` and waits for the acknowledge to be
       low. No synchronizer stage has a reset.
     - resets (reset start swept over every pclk cycle of an access)
   * - D2
     - S
     - The reset synchronizer's asynchronous assertion travels through the reset tree to
       the D side of every flop and to the hit port gating within one clock edge, so
       ``hit_tvalid`` can be captured high with some ``hit_tdata`` bits already cleared.
     - Two plain flops after the synchronizer; every synchronous reset and port gate is
       driven from the last one, and the minimum reset length includes them.
     - structure of rtl/cells/reset_sync.sv; timing of the reset tree as an ordinary
       synchronous path
   * - D3
     - S
     - An abort sends flush F1, ``rst_n`` sends F2, and F1's echo ends F2's discard early,
       so a later search takes stale summary beats as its own.
     - Flushes carry a 14-bit number that neither ``rst_n`` nor abort clears, echoed in
       the empty beat; discard ends only on the latest number.
     - resets (abort, reset, abort with responses held back)
   * - L1
     - S
     - The isolation simulation of the final netlist gave no verdict after 45 minutes at
       10.6 GB, so the off-on cycle of the routed design was unchecked.
     - PD_LANE cells run as generated variants of their masters whose outputs, state and
       SRAM words go unknown while the rail is off, instead of 76,221 forced nets; the
       checks are unchanged, and the final netlist gives a verdict in under a minute.
     - isolation simulation on the final netlist (runs/isolation.rst)
   * - L2
     - S
     - Every sign-off mode held ``scan_en`` by case analysis, so the enable tree to about
       24,700 scan-enable pins, built under the flow's ten-cycle multicycle, was never
       timed.
     - The scan_shift mode times ``scan_en`` as an input under its port budget against
       both clocks, so it checks the enable tree, shift and capture at 100 MHz.
     - sign-off slack, scan_shift mode (runs/signoff-4.rst, +3,772 ps at SS)
   * - L3
     - m
     - CI ran no coverage after the RTL freeze.
     - Coverage joins the sign-off checks that CI runs.
     - CI step sources
   * - L4
     - m
     - The run records named no paths, so what limits the clock and the hold margin was
       not on record.
     - A generated record of the worst setup paths at SS and hold paths at FF per mode,
       each with what dominates it.
     - runs/paths-signoff-4.rst (``make timing-paths``)
   * - L5
     - m
     - The three lane chains hold 6,204 flops each (6,346 since release 1.1) against
       about 2,300 in the core chains, and shift time follows the longest.
     - Kept: a chain that leaves PD_LANE must end through a clamp, and the design has one
       clamped scan output per lane, so no split of the lane flops shortens the longest
       chain. The specification gives the reason (Test, Scan).
     - scan shift simulation and floorplan check on the final layout
   * - L6
     - m
     - The UPF left each lane's clock gate in PD_TOP, which the layout places in the
       lane's rows on VDD_LANE, and named only AND2x2_ASAP7_75t_L for the clamps, which
       timing repair sizes and changes to other flavours.
     - The clock gates are PD_LANE elements, and the isolation strategy lists every AND2
       that repair may pick.
     - hand-off check of the supply netlist against the UPF (``make check-views-physical``)
   * - L7
     - m
     - The hand-off SPEF was the router's own extraction, which guesses the metal
       layers' resistance where the kit's LEF gives none. Timed with it, the hand-off
       constraints gave setup up to 45 ps (scan_shift, ``scan_en`` tree) below
       sign-off: no miss was hidden, but a top budgeting against it would lose that margin.
     - The SPEF is extracted from the final DEF with the kit's rules and via
       resistances (flow/extract.tcl); the hand-off timing check is a step of ``make
       signoff``.
     - ``make check-views-timing`` in the release run (runs/handoff-timing.rst)
   * - W1
     - S
     - A copy window of 64 bytes, to bring the lane nearer its planned size, raises the
       history SRAM's reads from 1.70 to 1.97 a sequence, and the workload run falls to
       5.87 to 5.95 bytes per cycle against the required 6.0.
     - The window keeps the last 128 decoded bytes. The specification states that it
       must stay at about 120 bytes or more (Decode) and derives the port cycles a
       sequence on the workload's mix (Lane rate).
     - workload (``lane_bytes_per_cycle`` 6.099); ``make lane-trials``
       (runs/lane-trials.rst); runs/workload.rst
   * - W2
     - S
     - The input buffer sized by a block's average ratio (3.24) runs dry at block starts,
       whose first chunks hold mostly literals (ratio 1.02, 1.61 and 2.35 for chunks 0
       to 2). A buffer of 288 bytes gives 5.81 bytes per cycle in the workload run, and
       two slots 5.60.
     - Three slots of 128 bytes, with the depth rule stated on a block's first 384
       bytes (ratio 1.66). A later change of depth sets the slot count once for the lane
       and the scheduler, which reads three credits as an idle lane, and asserts that no
       beat arrives at a full lane buffer (specification, Input buffer and fetch latency).
     - workload (``RATE`` lines, 994 cycles of input wait in 171,933);
       ``make lane-trials`` with its overrun assertion (runs/lane-trials.rst)
   * - X1
     - S
     - Far reads issued earlier than the command queue read the wrong block or hang. A
       block end waiting behind hit back-pressure with about 250 words written lets the
       next block's far match to its words 3 and 4 pass the written check and copy the
       old block's bytes. A last far match cut to the room left in its block but listed
       with the token's length reads a stale word that heads the next block's queue. An
       offset of 0, or one past the position, points at a word never written, and the
       walk waits forever.
     - List entries are made when the parser's command is taken, after its offset
       checks and with its cut length, and keep command order. A block end entry leaves
       the list only after the block end executes (specification, Block boundaries and
       errors).
     - ``make directed`` (held_end, cut_match, bad_offsets), on rtl/ and on each rate
       trial in ``make lane-trials``; ``make directed-bad``
   * - X2
     - S
     - A literal command that points into the input buffer instead of holding its bytes
       reads a refilled slot: the parser frees a slot when it takes its last half, hit
       back-pressure stops the copy engine, the refill lands at about cycle 66 and
       three queued literal commands emit the next chunk's bytes.
     - Lever not pursued. Literal commands keep their bytes.
     - none needed while commands hold their bytes
   * - X3
     - S
     - The headroom for new lane logic was taken as about 1,000 cells, while the
       utilization check's own figures leave 205.7 um2 (0.41 point), about 500 scan
       flops and no logic over three lanes. The specification's 16,110 um2 of cells gave
       52.12%, against the 52.59% that the check reports, because it left out the well
       taps.
     - The specification states what utilization counts and derives the headroom
       from the check's cell-area line. Each rate trial is costed in flops, cells,
       area and the floorplan script's expected utilization.
     - ``make lane-trials`` (runs/lane-trials.rst); utilization check on the final
       layout (52.91% in release 1.1's development run, runs/lane-trials.rst)
   * - X4
     - S
     - The floorplan script derived PD_LANE's south edge from the lane's area, so 150 to
       200 um2 more lane area would have moved 22 or 27 data-in and fetch pins and, at
       60.75 um, every bump by 0.5 um of the handed-off maps.
     - PD_LANE's box, the pin map and the bump origin of release 1.0.1 are fixed data
       of the layout scripts. The released RTL rebuilds to its final DEF (md5
       62893f23), and the lane density is held to at most 60%.
     - frozen-floorplan and utilization checks of ``make signoff``;
       ``make check-frozen-floorplan-bad``, ``make check-lane-density-bad``
   * - X5
     - S
     - A list entry made when the parser decodes the offset gains at most a match or a
       cycle, because the parser stops at its next push while the command queue is
       full, and a longer lead meets the written check and an in-order walk.
     - The lead comes from command storage instead: two skid registers in front of the
       command queue, with list entries made when the parser's command is taken. A
       list entry at the offset decode, run once as a sizing run, gained 0.005 bytes a
       cycle and was dropped.
     - lane monitor's wait split and read leads (runs/lane-rate.rst); rate trials
       (runs/lane-trials.rst)
   * - m1
     - m
     - The copy engine's command-advance endpoints (``queue_count`` +27.0 ps,
       ``current_source`` +29.5 ps at SS) are within 30 ps, and a third command per
       output cycle would lengthen that chain.
     - No third command. The skid is written from the parser's command and feeds the
       queue's write port only, so the command advance logic is unchanged.
     - placed timing of the adopted trial at SS beside release 1.0.1's
       (runs/lane-trials.rst); sign-off of release 1.1
   * - m2
     - m
     - The walk idled a cycle between far matches, and a block's first far matches
       could wait behind a block end entry, and neither had a cause of its own.
     - Both are causes of the lane monitor's wait split. The walk now takes its next
       entry in the cycle of the last word.
     - ``make lane-rate-monitor`` (runs/lane-rate.rst); ``make lane-rate-monitor-bad``
   * - m3
     - m
     - The parser is busy about 91% of the decoding cycles that 6.3 allows on the lane
       with the most blocks, and that lane's first chunks drain about 6.3 compressed
       bytes a cycle.
     - Parser load and input waits are measured by the lane monitor and by the bench's
       ``RATE`` lines, not assumed.
     - ``make lane-rate-monitor`` (runs/lane-rate.rst)
   * - Y1
     - S
     - New flops clocked from the nearest existing leaf get a gated or a ``pclk``
       clock. ``fetch_req`` and ``queue_request`` each sit behind an inferred gate, as do
       about 400 of the 410 flops of the register block (``ack_rdata`` included), and
       the APB bridge's ``pclk`` flops are next to them. A strobe flop behind the gate of
       ``fetch_req`` stays high while ``fetch_ready`` is low after a first chunk transfer
       (about 10% of the workload's cycles), so one block counts 6 times. A counter
       behind the gate of ``ack_rdata``, open only in the register block's DECODE
       state, counts only in DECODE cycles, so case ``small`` reads 0 instead of 8. A
       counter on a ``pclk`` leaf mixes clocks in chain 3 and enters ``pclk`` flops
       without a synchronizer. Equivalence fails in the first two.
     - The new flops are clocked from a ``clk`` leaf whose path to the port passes no
       gate, found by tracing, and the ECO script refuses any other leaf. A clock gate
       of the counter's own has its test enable on ``scan_en`` (specification,
       Blocks-fetched ECO).
     - bench case with ``fetch_ready`` held low after a first chunk transfer;
       equivalence with the resynthesized patched RTL; chain and crossing checks on the
       ECO netlist; the ECO script's refusal of a gated leaf, seen once
   * - Y2
     - m
     - After ABORT the presented request and the skid entry still go out before the
       flush, so an ABORT after the third first chunk transfer of case ``small`` leaves
       3 to 5 counted, while the model's whole search gives 8.
     - The bench compares with its own count at the port in every run, and with the
       model only after uninterrupted searches. The interface specification states
       that every first chunk transfer up to the end record counts, those after ABORT
       included.
     - abort, with the port count
   * - Y3
     - m
     - The scan shift simulation reads the chain lengths from the base flow's scan
       report (chain 3 at 2,317), so with 24 new flops in that chain it fails on the ECO
       netlist.
     - The ECO script writes its own scan chain report, and the scan shift simulation
       of the ECO netlist reads it.
     - scan shift simulation of the ECO netlist
   * - Y4
     - m
     - The largest bench search fetches 256 blocks, so a stuck-at-0 mutant on counter
       bits 9 to 22 survives every run, and release 1.1 meets the mutant bar at exactly
       26 of 30.
     - The draw on the patched RTL is run and recorded before the ECO lands. A survivor
       gets a better test (many short blocks, or a proof of the counter's step), never a
       change of the draw or the design.
     - mutants of the ECO configuration in CI
   * - Z1
     - S
     - The area headroom of about 80 um2 was read from release 1.2's layout, which is
       release 1.1's with 171 cells added. A new synthesis of the folded RTL gives about
       1,200 cells more than release 1.1's layout, worth 100 to 200 um2 against 103 um2
       from 52.79% to the bound of 53%, so the folded RTL alone can pass 53% before any
       enable is added.
     - Step 1 ends with a whole re-implementation of the folded RTL on the frozen
       floorplan, whose utilization, timing and power are the revision's baseline. Its
       first layout came to 53.43%: synthesis had drawn the unchanged lane anew (60 um2
       more logic a lane) because its port times moved. The lanes are now held to
       release 1.1's port times, and the flow stitches each clock gate's flops in one
       scan run.
     - utilization check of the baseline runs (runs/baseline-1.3.rst)
   * - Z2
     - S
     - A lane-only change moved VDD by 0.89 mW at idle through its clock tree, and two
       layouts of one netlist differed by 0.32 mW of sign-off's peak power, while 10% of
       the idle figure is 0.96 mW. The release decision could then be made by the new
       clock tree rather than by the enables.
     - Thresholds and the peak condition are judged against the baseline run on the
       locked bench, laid out with the same flow as the revision. The per-instance
       power of ``din_stage``, the probe unit and their clock subtrees is given on both
       layouts, so that the gain is credited to the enables and the rest shown as
       layout change.
     - power tables of the baseline and the revision (runs/power-idle.rst,
       runs/clock-gating.rst)
   * - Z3
     - S
     - After the fold every case's config.hex has 17 words, and the workload record
       generator refused any other count than 16, so the workload-record step of CI and
       of ``make signoff`` would stop on the first landing.
     - The fold's commit makes the generator require 17 words and check word 16 against
       the blocks that survive the probe, and writes the record again.
     - records step of CI; workload-record step of ``make signoff``
   * - z1
     - m
     - ``bank_addr`` already sits behind an inferred gate, and ``trigram`` and
       ``read_and`` see constant inputs while idle, so the probe lever saves only the
       clock pins of 88 flops.
     - The probe lever is costed as clock pins only, and the 20% rests on
       ``din_stage``.
     - diagnosis (runs/power-idle.rst)
   * - z2
     - m
     - The plan rejected a multiplexer per bit for its area, which the headroom it
       quoted would have held.
     - The reason is the clock pins, which a multiplexer keeps toggling. Synthesis makes
       clock gates of the enables, and no data multiplexer is added.
     - specification, section Clock gating of the always-on units
   * - z3
     - m
     - The isolation check fails a flop only where the power-cycled copy is unknown and
       the reference copy known, and ``read_and`` loads SRAM read data that stays unknown
       until the first access, so loading the held registers in reset would not make
       them known.
     - The reset rule is stated against the checks as they are. No held register is
       reset or loaded in reset, and every read of one is qualified by its valid.
     - isolation and four-state reset simulations of the final netlist
   * - z4
     - m
     - A drawn mutant that holds a new enable at 1 changes no port and survives, and
       the mutant bar has no margin.
     - Checkers of the load and hold rules bind into ``din_stage`` and the probe unit.
       Sign-off refuses a bench that reaches inside the design, so they run in ``make
       held-registers`` on every bench run, and ``make held-bad`` requires them to refuse
       five copies whose enables load in every cycle. The draw on the changed RTL is run
       and recorded before the change lands.
     - held-registers and held-bad in CI and ``make signoff``; mutants in CI
   * - z5
     - m
     - The case memory and the isolation bench read config.hex into 16-entry arrays, so
       the 17-word cases had never met them.
     - The fold's commit widens both arrays, and both stop when word 16 is missing.
     - four-state reset and isolation simulations of the baseline netlist
   * - G1
     - m
     - No run had a probe read that exactly one bank prunes, so a probe unit whose AND
       leaves out a bank passed every run (with bank 3 left out, all eleven runs that
       preceded the banks run pass). Summaries made by the summary rule cannot show it,
       because banks k and k+4 hash every trigram to bits in a fixed one-to-one relation
       and so always prune together.
     - Case banks, in whose two columns each bank alone prunes one block that holds hits
       of the other literals, through summaries with the missing trigram's bit set in the
       other seven banks. The generator checks with the model that each of these blocks
       survives when its bank is left out and no other block does. ``make probe-bad``
       requires the banks run to fetch a pruned block with each of eight probe units
       that leave one bank out.
     - banks; probe-bad in ``make check-held``
   * - G2
     - m
     - A summary beat in the cycle of a probe read takes the banks and drops the read, so
       its trigram prunes nothing and blocks that it would prune are fetched. No run
       reached that cycle and nothing checked for it.
     - The specification gives the reason no beat can meet a read (section Probe). A
       checker bound into the probe unit fails any run in which one does, and ``make
       held-bad`` requires it to refuse a copy that starts a load during a probe. The
       banks run aborts at 33 points around the end of a summary load, at least five of
       them while the banks are read, and starts the next search as soon as the end
       record is taken.
     - held-registers and held-bad in ``make check-held``; banks, and banks-bad in ``make
       check-held``
   * - AA1
     - S
     - Spare clusters with tied-off flops would be plain flops off every chain, which
       the floorplan check's scan verdict and the placed check's unclocked-pin check
       refuse. An always-on spare flop stays unknown through the isolation simulation,
       a spare made before the scan swap loses its place, and a dont-touch flop stops
       the tree builder.
     - Clusters hold gates only. State for a later change comes from ECO_CTRL, and a
       change that needs a new pipeline flop needs base layers (specification, sections
       Spare cells and Revision and ECO control).
     - floorplan checks (spare_clusters, spare_ties, scan) and isolation simulation of
       the final netlist
   * - AA2
     - S
     - Incremental detailed routing moves neighbouring wires and may stop on nets that
       the change never touched, so a ceiling of about ten rerouted nets, guessed
       beforehand, could fail the change's own goal, and clock wires could move on a
       block with single-digit hold slack at FF.
     - The ceiling comes from a dry run of the ECO script and is recorded with the nets
       that moved. The dry run rerouted five nets, all rewired by the script, and no
       clock net, so the ceiling is the six nets that the script rewires.
     - the change's frozen check and goals and its sign-off hold at FF, in a checkout
       of commit 352b167
   * - AA3
     - S
     - Asking each reset alone to clear RAIL_HOLD contradicts the interface, which keeps
       every configuration register through an APB reset alone, and would need a new
       reset path from ``presetn`` into the ``clk`` domain.
     - The core reset alone and both resets together clear ECO_CTRL, and an APB reset
       alone keeps it, in the base bench and in the change's bench patch.
     - resets, bist and power runs; ``make rail-hold-bad`` (copies cleared by
       ``presetn`` and kept through ``rst_n`` are refused); ``make registers-bad`` (a
       copy of ECO_CTRL kept through ``rst_n``)
   * - aa1
     - m
     - The released bench expected ``pslverr`` at 0x050, which REVISION now holds.
     - The unknown-address cases move to 0x058, and the bench gains read, write,
       read-only and reset cases for REVISION and ECO_CTRL.
     - basic, resets and bist runs
   * - aa2
     - m
     - A reach of 25 um needs a pitch of at most 35 um in each region, which gives about
       52 clusters rather than 36 to 45.
     - 52 clusters: 28 in PD_LANE, 16 in the south VDD band and 8 in the east part
       (specification, section Spare cells).
     - spare_clusters and spare_reach of the floorplan check
   * - aa3
     - m
     - The room to 53% was read from the standard cells without the well taps that the
       utilization counts, about 250 um2 instead of about 400.
     - Estimate corrected.
     - utilization check
   * - aa4
     - m
     - A stronger or nearer spare mends setup only. A hold miss on the new path from
       ECO_CTRL bit 0 to ``all_idle`` needs a delay in series.
     - The ECO script takes a spare buffer in series on that input when its hold slack
       at FF before routing is under 10 ps.
     - sign-off hold at FF; the ECO script's hold report in a checkout of commit
       352b167
   * - aa5
     - m
     - ``all_idle`` is fed from lane status through the clamps, so the nearest AND2 to
       its cone can be a VDD_LANE spare, which would repeat the isolation fault of
       release 1.3's baseline.
     - Spares are chosen by query on the supply of their power pin, and the script
       refuses a spare whose supply differs from that of any cell it joins.
     - isolation simulation of the final netlist; ``make eco-check-supply-bad`` in a
       checkout of commit 352b167
   * - BB1
     - S
     - A write whose setup phase follows the previous access's completion waits in the
       bridge while that access's acknowledge falls. A core reset first seen there sent
       it back to IDLE, which started it after the reset, so COLUMN_FIRST kept the value
       or a START ran on the reset configuration.
     - An access phase open when the bridge first sees the core reset ends with
       ``pslverr`` in every state.
     - resets (chained writes); ``make repairs-bad`` (copies without the cut in IDLE
       and in WAIT_LOW)
   * - BB2
     - S
     - A core reset during a power-up dropped ``rail_req`` before its answer, so the
       manager owed a rise and a fall. The next power-up took the owed rise as its
       answer and decoded while the owed fall switched VDD_LANE off.
     - A raised, unanswered ``rail_req`` stays high through the core reset until
       ``rail_ack`` rises and is then withdrawn, with the lanes clamped and in reset.
     - power (manager answering each edge in turn); ``make repairs-bad``
   * - bb1
     - m
     - A request counted as outstanding from its commit to the fetch port's output
       register, so a stray response with its tag, sent before the handshake, was taken
       as its answer and shifted every later response.
     - Requests enter the outstanding record from their handshake, and not while a
       flush waits behind them.
     - malformed (strays before the handshake); abort (ABORT behind a waiting
       request); ``make repairs-bad``
   * - bb2
     - m
     - A lane with no free slot was given the next block, and the round robin then sent
       a later lane's first chunk request before it.
     - A lane's first chunk request waits for every older one still to be sent.
     - every run (order check of the memory responder); many (64 two-chunk blocks);
       ``make repairs-bad``
   * - bb3
     - m
     - SURVIVORS read the probe's accumulator, which showed all ones and partial masks
       while a column was probed.
     - ``survivors`` is loaded from the accumulator at ``probe_done`` and read instead.
     - banks (SURVIVORS read through 24 dense columns); ``make repairs-bad``
