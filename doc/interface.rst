Marbella-GREP interface
=======================

Marbella-GREP searches compressed files for up to four literals. A file is stored
as columns of 64 independently compressed LZ4 blocks, each at most 4096 bytes
decoded, and every block has a 2048-bit trigram summary. For each column the
engine fetches the 64 summaries, drops the blocks that cannot contain every
literal, fetches the surviving blocks, decodes them and reports every occurrence
of every literal as a hit record in file order. Software sets the search over
APB. The memory system answers fetch requests on a 256-bit stream, and hits
leave on a 64-bit stream. The decode lanes sit on a switched supply that the
engine requests from the power manager through a rail handshake.

This document specifies everything that can be seen at the ports and registers.
``LANES`` is the number of decode lanes (3 to 5, 3 in this design) and is fixed at
elaboration.

Ports
-----

Ports are declared in the order of the table. ``N`` is ``LANES + 3``.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``din_tdata``
     - in
     - 256
     - clk
     - response data, byte i in bits [8i+7:8i]
   * - ``din_tkeep``
     - in
     - 32
     - clk
     - valid bytes, a contiguous prefix of ones from byte 0, or all zero
   * - ``din_tid``
     - in
     - 3
     - clk
     - tag of the request that the response answers
   * - ``din_tlast``
     - in
     - 1
     - clk
     - last beat of a response
   * - ``din_tvalid``
     - in
     - 1
     - clk
     - beat valid
   * - ``din_tready``
     - out
     - 1
     - clk
     - high whenever the core is out of reset
   * - ``fetch_req``
     - out
     - 48
     - clk
     - fetch request (see `Fetch requests`_)
   * - ``fetch_valid``
     - out
     - 1
     - clk
     - request valid
   * - ``fetch_ready``
     - in
     - 1
     - clk
     - request accepted
   * - ``hit_tdata``
     - out
     - 64
     - clk
     - hit, error or end record (see `Hit records`_)
   * - ``hit_tlast``
     - out
     - 1
     - clk
     - high on the end record only
   * - ``hit_tvalid``
     - out
     - 1
     - clk
     - record valid
   * - ``hit_tready``
     - in
     - 1
     - clk
     - record accepted
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``pready``
     - out
     - 1
     - pclk
     - access complete
   * - ``pslverr``
     - out
     - 1
     - pclk
     - access refused, valid with ``pready``
   * - ``rail_req``
     - out
     - 1
     - clk
     - request for VDD_LANE
   * - ``rail_ack``
     - in
     - 1
     - async
     - VDD_LANE is up (high) or down (low)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in operation
   * - ``scan_in``
     - in
     - N
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - N
     -
     - scan chain outputs (0 in the RTL, chains are stitched in the layout)
   * - ``pt_in``
     - in
     - 272
     - clk
     - neighbour's read bus
   * - ``pt_out``
     - out
     - 272
     - clk
     - ``pt_in`` delayed by exactly two ``clk`` cycles

``din``, ``fetch`` and ``hit`` follow the AXI4-Stream and valid/ready rules: a
transfer takes place on a rising ``clk`` edge with valid and ready both high, and
a source that has raised valid holds it and its data until the transfer. The
engine never withdraws a fetch request or a record once presented, except by
``rst_n``.

Clocks and resets
-----------------

Each reset input passes its own synchronizer. The logic behind it is in reset
from the second edge of its clock after the input falls until the fourth edge
after the input rises. Both clocks must run while either reset is low, and
``pclk`` may stop while both resets are high and no access is in progress.
Every register of the engine, configuration included, lives in the ``clk``
domain. The ``pclk`` side of the APB port holds no state besides its handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 60 ns
     - covers the core synchronizer and pipeline and lets the APB side see the reset through its own two-flop synchronizer
   * - ``presetn``
     - 60 ns
     - six ``pclk`` cycles, which cover the APB synchronizer and the release of its request

No port accepts a transfer while the logic behind it is in reset. ``din_tready``
and ``hit_tvalid`` fall right after the second ``clk`` edge after ``rst_n`` falls
and ``fetch_valid`` right after the third, and all three stay low up to and
including the fourth edge after ``rst_n`` rises. ``rail_req`` keeps the rail
handshake's phase through a core reset and falls as `Power`_ gives. ``pready`` falls
right after the third ``pclk`` edge after ``presetn`` falls and stays low while the
APB side is in reset. A transfer at the edge named or an earlier one completes
normally. The outcome of each reset in mid-traffic, APB accesses during a core reset
included, is given in `Resets in operation`_.

Search
------

A search runs as follows.

1. Software writes the literals, ``LIT_LEN``, ``COLUMN_FIRST`` and
   ``COLUMN_COUNT``, then writes CTRL.START.
2. The engine requests VDD_LANE if it is off (see `Power`_).
3. For each column, ascending from ``COLUMN_FIRST``, the engine issues 128
   summary requests and probes the literals against the loaded summaries, which
   gives a 64-bit survivor mask.
4. The surviving blocks are assigned in ascending order to the lanes. Each lane
   fetches its block in chunks of 128 compressed bytes, decodes it and matches
   the literals.
5. Hit records and error records leave in file order. One end record closes the
   search.

Summary requests of the next column overlap the decoding of the current one.
Column numbers are taken modulo 65536. A literal is used when its length in
``LIT_LEN`` is 1 to 8. A literal of 3 bytes or more prunes, and a literal of 1 or
2 bytes only hits.

Fetch requests
--------------

One request is transferred per ``fetch_valid`` and ``fetch_ready`` handshake.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - value
   * - [47:46]
     - kind
     - 0 summary, 1 chunk, 2 flush (3 is never issued)
   * - [45:43]
     - tag
     - lane l (0 to ``LANES``-1) for a chunk, 5 for a summary, 7 for a flush
   * - [42:27]
     - column
     - column number, 0 for a flush
   * - [26:21]
     - block
     - block number for a chunk, 0 otherwise
   * - [20:14]
     - index
     - chunk number (0 to 127) or summary request number (0 to 127), 0 for a flush
   * - [13:0]
     - flush number
     - for a flush, 0 otherwise

Tag 6 is never used.

Responses
~~~~~~~~~

The memory system answers every request, in request order, with one response
whose ``din_tid`` equals the request's tag. Responses are never interleaved and
each ends with ``din_tlast``. Beats of one response may arrive back to back or
with gaps. Every beat of a response except the last is full (``din_tkeep`` all
ones).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - request
     - response
   * - summary n of column c
     - exactly 4 full beats, summary beats 4n to 4n+3 of column c
   * - chunk k of block b
     - compressed bytes 128k to 128k+127 of the block: min(128, remaining) bytes in ceil(bytes/32) beats, the last beat's ``din_tkeep`` a prefix
   * - chunk starting at or past the end of the block
     - one beat with ``din_tkeep`` all zero
   * - flush with number f
     - one beat, ``din_tid`` 7, ``din_tkeep`` all zero, ``din_tdata[13:0]`` = f

A response with fewer than 128 bytes ends the block. A block whose compressed
size is a multiple of 128 (the empty block included) therefore ends with the
empty response of the chunk that follows its last byte. A lane has at most three
chunk requests issued and not yet consumed, so at most two chunk requests of a
block follow the one whose response ends it. Their responses are one empty beat
each and are discarded. They may still be presented and answered after the
search's end record. Chunk numbers of a block start at 0 and rise by one.
Summary request numbers of a column run from 0 to 127 in order, and at most two
summary requests are outstanding.

The compressed size of a block is at most 4096 + 4096/255 + 16 bytes (the LZ4
worst case), so a chunk number is below 33. ``din_tready`` is high whenever the
core is out of reset, and a response never waits. The engine sizes its input
buffers for a fetch latency of at most 64 ``clk`` cycles from the request
handshake to the first beat of its response. A longer latency is allowed and
costs only throughput.

Summary storage and probe
-------------------------

A trigram t is three consecutive decoded bytes (b0, b1, b2), b0 first. For each
partition (and summary bank) k = 0 to 7 its hash is::

   h_k(t) = rotl8(b0, k) ^ rotl8(b1, (3k+1) mod 8) ^ rotl8(b2, (5k+2) mod 8) ^ C[k]
   C = {8'h5A, 8'hC3, 8'h96, 8'h3C, 8'hA5, 8'h69, 8'hF0, 8'h0F}

where rotl8(x, r) rotates the byte x left by r bits. A block's summary has bit
h_k(t) of its 256-bit partition k set for every trigram t that occurs anywhere in
its decoded bytes, and every other bit clear. A block of fewer than 3 decoded
bytes has an all-zero summary. For the trigram "abc", h_0 is 8'h72 and h_1 is
8'h96.

A column's summaries are stored bit-sliced as 512 beats of 256 bits. Word w (0 to
255) of bank k is 64 bits wide and its bit b is bit w of partition k of block b.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - beat
     - [63:0]
     - [127:64]
     - [191:128]
     - [255:192]
   * - 2w
     - bank 0 word w
     - bank 1 word w
     - bank 2 word w
     - bank 3 word w
   * - 2w+1
     - bank 4 word w
     - bank 5 word w
     - bank 6 word w
     - bank 7 word w

Summary request n returns beats 4n to 4n+3, which are words 2n and 2n+1.

The probe takes the trigrams of every used literal of n >= 3 bytes (bytes i to
i+2 for i = 0 to n-3), literal 0 to 3 and i ascending. Each trigram reads word
h_k(t) of every bank k, and the eight words are ANDed. The survivor mask is the
AND of these words over all trigrams, or all ones when there is no trigram.
Block b is fetched when bit b of the mask is set. A surviving block may still
hold no hit.

Block decoding
--------------

Each surviving block is decoded as an LZ4 block: sequences of a token, a literal
length extension, literals, a 2-byte little-endian offset and a match length
extension. The match length is the token's low nibble plus 4 plus its extension.
The block ends correctly when its input ends right after a sequence's literals.
An empty block (the first chunk's response is empty) decodes to nothing without
error, and so does a block whose only byte is the token 8'h00.

Bytes are produced one at a time in input order, so a malformed block keeps
every byte decoded before its error, literals of a cut sequence included. The
input is read in order (token, literal length extension, literals, offset, match
length extension, copy), and the first of the following conditions to occur
ends the block.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - condition
   * - 1
     - the offset is 0
   * - 2
     - the offset is greater than the number of bytes decoded so far in the block
   * - 3
     - a byte would be produced beyond the 4096th (the first 4096 bytes are kept and matched)
   * - 4
     - the input ends anywhere other than right after a sequence's literals, for example inside an extension, inside the literals, inside the offset or right after a complete match

The offset is checked as soon as both of its bytes are read, before any match
length extension. Where a byte is still to be produced after the 4096th, code 3
is given even if the input would also have ended. The rest of a malformed block,
including responses still to come, is dropped.

Matching
~~~~~~~~

Literal k of length n hits at every offset p of a block's decoded bytes where
bytes p to p+n-1 equal literal bytes 0 to n-1. Occurrences that cross the
boundary between two blocks are not reported. In a malformed block only the
bytes decoded before the error are matched.

Hit records
-----------

Every record is one 64-bit beat on ``hit_tdata``. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - record
     - bits
     - field
   * - hit
     - [63:62]
     - 0
   * -
     - [61:46]
     - column
   * -
     - [45:40]
     - block
   * -
     - [39:28]
     - offset of the first byte of the occurrence
   * -
     - [27:26]
     - literal index
   * - error
     - [63:62]
     - 1
   * -
     - [61:46]
     - column
   * -
     - [45:40]
     - block
   * -
     - [39:28]
     - number of bytes decoded when the error was found, modulo 4096
   * -
     - [3:0]
     - error code
   * - end
     - [63:62]
     - 2
   * -
     - [33]
     - aborted
   * -
     - [32]
     - block error, an error record was sent in this search
   * -
     - [31:0]
     - number of hit records sent in this search

A count of 4096 bytes reads as 0 in an error record, which is always the case for
code 3.

Records leave in this order: columns ascending, surviving blocks ascending,
within a block hits by offset ascending and then by literal index ascending, and
after the last hit of a malformed block its error record. A block without hits
or errors sends nothing. Exactly one end record, with ``hit_tlast`` high, closes
every search, also an aborted search and a search with ``COLUMN_COUNT`` = 0.
``hit_tlast`` is low on every other record.

Registers
---------

The registers are 32 bits wide, at byte offsets with ``paddr[1:0]`` = 0. Each
access crosses to the ``clk`` domain by a four-phase handshake, during which
``pready`` is low. An access after at least one idle ``pclk`` cycle has four wait
states. One whose setup phase begins at the edge where the one before completes has
five, while the handshake of the one before returns to idle. No access outside
reset has more. An access whose access phase begins while the APB side is in reset
waits until it leaves reset, which gives seven wait states when the access phase
begins at the first ``pclk`` edge after ``presetn`` rises. An access that meets a core
reset either ends with ``pslverr`` or waits for the reset to end (see `Resets in
operation`_).
Every register resets to 0 with the core reset, except ID and REVISION.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 32'h4D47_5245
   * - 0x004
     - CTRL
     - WO
     - bit 0 START, bit 1 ABORT, bit 2 BIST_START, act on a written 1, read as 0
   * - 0x008
     - STATUS
     - RO
     - see below
   * - 0x00C
     - HIT_COUNT
     - RO
     - hit records sent in the current or last search. A record counts when it enters the two-entry output stage, so while ``hit_tready`` is low HIT_COUNT can lead the records transferred by up to two.
   * - 0x010
     - COLUMN_FIRST
     - RW
     - [15:0] first column
   * - 0x014
     - COLUMN_COUNT
     - RW
     - [16:0] number of columns, 0 to 65536
   * - 0x018
     - LIT_LEN
     - RW
     - [3:0] length of literal 0, [7:4] literal 1, [11:8] literal 2, [15:12] literal 3, each 0 to 8 with 0 unused, a written value above 8 reads back as 8
   * - 0x020 + 8k
     - LITk_LO
     - RW
     - bytes 0 to 3 of literal k, byte 0 in [7:0]
   * - 0x024 + 8k
     - LITk_HI
     - RW
     - bytes 4 to 7 of literal k, byte 4 in [7:0]
   * - 0x040
     - BIST_SIGNATURE
     - RO
     - MISR value of the last self-test
   * - 0x044
     - SURVIVORS
     - RO
     - survivor mask bits [31:0] of the last column whose probe has ended, 0 from the core reset until the first probe ends
   * - 0x048
     - SURVIVORS_HI
     - RO
     - survivor mask bits [63:32] of the same column, 0 from the core reset until the first probe ends
   * - 0x04C
     - BLOCKS_FETCHED
     - RO
     - blocks fetched in the current or last search (see below)
   * - 0x050
     - REVISION
     - RO
     - [7:0] metal revision, 1
   * - 0x054
     - ECO_CTRL
     - RW
     - bit 0 RAIL_HOLD, [7:1] reserved for metal-only changes, read back as written

Bits outside the listed fields read as 0 and ignore writes. Literal bytes beyond
the literal's length are ignored. ``COLUMN_COUNT`` above 65536 is not supported.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 20 72

   * - bit
     - name
     - meaning
   * - 0
     - SEARCH_BUSY
     - from an accepted START until the end record is transferred
   * - 1
     - BIST_BUSY
     - self-test running
   * - 2
     - BIST_DONE
     - self-test finished, kept until the next BIST_START
   * - 3
     - BLOCK_ERROR
     - an error record was sent in the current or last search, set when the record enters the output stage like HIT_COUNT, cleared by START
   * - 4
     - TAG_ERROR
     - an unexpected response was dropped, cleared by START
   * - 5
     - LANES_ON
     - VDD_LANE up, lanes out of reset, clamps open
   * - 6
     - ABORTED
     - the last search ended by ABORT, cleared by START

.. list-table:: BLOCKS_FETCHED
   :header-rows: 1
   :widths: 8 20 72

   * - bits
     - name
     - meaning
   * - [22:0]
     - COUNT
     - number of blocks whose first chunk request (kind 1, chunk number 0) was transferred on the fetch port in the current or last search
   * - [31:23]
     -
     - read as 0

BLOCKS_FETCHED shows how many blocks the summaries let through. A search of 65,536
columns fetches at most 4,194,304 blocks, so 23 bits hold every count. The register is
cleared by an accepted START and by the core reset, and it keeps its value through ABORT,
the end of a search and a self-test. Summary requests, flushes and chunk requests with a
chunk number above 0 are not counted, and a self-test issues no fetch request. A
transfer shows in the count two ``clk`` cycles after its handshake. The register was added in
release 1.2.

REVISION tells apart parts whose wiring differs by a metal-only change. Its low byte
is the metal revision, and each metal-only change that alters function sets a new
value. It reads 1: ECO_CTRL bit 0 (RAIL_HOLD), first made as metal revision 1 of
release 1.4, is part of this layout. Bits [31:8] read as 0.

ECO_CTRL holds RAIL_HOLD in bit 0 and seven bits for later metal-only changes, which
can take the state that they need from them. A write is accepted at any time, also
while SEARCH_BUSY or BIST_BUSY is set. Like every configuration register, ECO_CTRL is
cleared by the core reset and keeps its value through an APB reset alone.

.. list-table:: ECO_CTRL
   :header-rows: 1
   :widths: 12 20 68

   * - bit
     - name
     - meaning
   * - 0
     - RAIL_HOLD
     - while 1, no power-down starts, so VDD_LANE stays up between searches once it is up (see `Power`_)
   * - [7:1]
     -
     - no effect, read back as written

RAIL_HOLD serves software that runs short searches back to back and would otherwise
pay the rail's power-up on every START. A power-down that has already started when
RAIL_HOLD is written to 1 completes, and the next START powers the rail up again. A 1
written while the rail is off does nothing until the next START or BIST_START. Writing
0 while no search or self-test is active lets the usual power-down begin. Software
reads REVISION before it uses the bit.

Access rules
~~~~~~~~~~~~

An access with ``pslverr`` high has no effect. A write to a read-only register is
ignored and a read of CTRL returns 0, both without error.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - access
     - outcome
   * - any address not in the map (0x01C, 0x058 and above, ``paddr[1:0]`` not 0)
     - ``pslverr``, read or write
   * - write to 0x010 to 0x03C while SEARCH_BUSY
     - ``pslverr``
   * - write to 0x010 to 0x03C during a self-test
     - accepted
   * - START while SEARCH_BUSY or BIST_BUSY
     - ``pslverr``
   * - BIST_START while SEARCH_BUSY or BIST_BUSY
     - ``pslverr``
   * - ABORT while idle or during a self-test
     - no effect, no error
   * - several CTRL bits in one write
     - only the first of ABORT, START, BIST_START is acted on and checked, so ABORT with START while idle does nothing
   * - access cut by a core reset
     - ends with ``pslverr`` (see `Resets in operation`_)

Power
-----

VDD_LANE is requested with ``rail_req`` and reported by ``rail_ack``, which the
engine synchronizes. The power manager raises ``rail_ack`` some time after
``rail_req`` rises and drops it some time after ``rail_req`` falls. ``rail_req``
changes only when the synchronized ``rail_ack`` equals it, except when both resets
are low together (see below).

Power-up starts on an accepted START or BIST_START while the rail is off. The
engine raises ``rail_req``, waits for ``rail_ack``, runs the lane clocks with the
lanes held in reset for 16 cycles, releases the reset and two cycles later opens
the clamps, and LANES_ON is then set. No block is decoded before LANES_ON.
Power-down starts when no search or self-test is active, every lane is idle, the
end record has been transferred and RAIL_HOLD is 0. The engine stops the lane
clocks, clamps the lane outputs, resets the lanes, drops ``rail_req`` and waits for
``rail_ack`` to fall.

A core reset keeps the handshake's phase, so the power manager is never owed an edge.
A high ``rail_req`` that ``rail_ack`` has answered falls right after the third ``clk``
edge after ``rst_n`` falls. One not yet answered stays high, through the reset and
after it, and falls right after the third ``clk`` edge after ``rail_ack`` rises, with
the lanes clamped and in reset throughout. After the core reset the engine waits for
``rail_ack`` to be low before any power-up. When ``rst_n`` and ``presetn`` are low
together for 5 ns or more, as at power-on, ``rail_req`` is low after the third ``clk``
edge after the later of the two falls, answered or not. The power manager must then be
reset with the engine or have answered every edge of ``rail_req``. A ``presetn`` that
stays high from 5 ns before ``rst_n`` falls until 5 ns after it rises leaves
``rail_req`` to the core reset's rule.

A power-up that has started always completes, and a power-down that has started
always completes before the next power-up begins. Between two searches the rail
may or may not be switched off. Whether a search with ``COLUMN_COUNT`` = 0
switches the rail on is free.

Self-test
---------

BIST_START runs a March C- test on every SRAM, one at a time: summary banks 0 to 7
(256 words of 64 bits), then the history SRAM of lane 0 to ``LANES``-1 (256 words
of 128 bits). The lanes are powered up first and kept on until the test ends.
Addresses run up from 0 to 255 or down from 255 to 0, "0" is the all-zeros word
and "1" the all-ones word.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - element
     - order
     - operations at each address
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

Every word read enters a 32-bit MISR in 32-bit slices, bits [31:0] first, then
[63:32], and for history words [95:64] and [127:96], in the order of the reads.
The MISR starts at 32'hFFFF_FFFF on BIST_START and takes each slice d as::

   sig = {sig[30:0], 1'b0} ^ (sig[31] ? 32'h0040_0007 : 32'h0) ^ d

which is the polynomial x^32 + x^22 + x^2 + x + 1 in Galois form. At the end
BIST_BUSY falls, BIST_DONE is set and BIST_SIGNATURE holds the signature. The
value of BIST_SIGNATURE during a test is not specified. A self-test issues no
fetch request and sends no record, and it leaves the summary banks and history
SRAMs at all zeros. The fault-free signatures are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``LANES``
     - BIST_SIGNATURE
   * - 3
     - 32'hE091_4E75
   * - 4
     - 32'hAE10_27A6
   * - 5
     - 32'hA5A6_5B22

Flush
-----

After every release of the core reset, and after every abort, the first fetch
request is a flush. Until the response to the latest flush arrives, every
response beat is discarded, so responses to requests issued before the reset or
abort can arrive in any number without effect. The flush response is recognized
by ``din_tid`` 7, ``din_tkeep`` all zero and ``din_tdata[13:0]`` equal to the
flush number. A flush response with an older number is discarded like any other
beat.

The flush number is a 14-bit counter plus one, and the counter takes that value
when the flush is issued. The counter is cleared while the core reset and the APB
reset overlap in the ``clk`` domain, which the APB reset reaches through its own
synchronizer and a second one. It is therefore cleared when ``rst_n`` and
``presetn`` are low together for 30 ns or more, kept when one of them rises 60 ns or
more before the other falls, and may or may not be cleared in between. The first
flush after power-on carries number 1. A core reset alone and an abort keep the
counter, so each flush carries the previous number plus one, modulo 16384. A flush
cancelled by a core reset before its transfer still uses its number, so the memory
system can see a number skipped (1, then 3). Other fetch requests may follow the
flush before its response arrives. The memory system must hold no response
outstanding whenever the resets may clear the counter, as at power-on. Otherwise the
echo of a flush sent before that reset could carry the same number as the new one.

Unexpected responses
~~~~~~~~~~~~~~~~~~~~

A request is unanswered from the ``clk`` edge of its handshake on, and a beat at
that edge with its tag may be taken as its response or discarded. Outside a
flush, a beat whose ``din_tid`` differs from the tag of the oldest unanswered
request, or that arrives while no request is unanswered, is discarded together
with the rest of its response up to ``din_tlast``, and TAG_ERROR is set.
The oldest request stays unanswered and its response is still awaited, so a search
ends normally when the expected responses follow. A wrong response that carries
the expected tag cannot be told apart from the right one.

Meeting requests
----------------

This table gives the outcome wherever two requests meet on one register, port or
resource. Where it says that the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - outcome
   * - configuration write during a search
     - ``pslverr``, the search uses the configuration sampled at START
   * - START during a search
     - ``pslverr``, the search goes on
   * - BIST_START during a search
     - ``pslverr``, the search goes on
   * - START during a self-test
     - ``pslverr``, the self-test goes on
   * - ABORT during a self-test
     - no effect
   * - START while the rail is off
     - power-up, then the search
   * - START or BIST_START during power-up
     - ``pslverr`` while SEARCH_BUSY or BIST_BUSY is set. After ABORT has ended the search, accepted and served once the power-up completes.
   * - START while the engine waits on ``rail_ack`` after a core reset
     - accepted, power-up follows once ``rail_ack`` has answered a request held through the reset, if any, and has fallen
   * - START or BIST_START during power-down
     - accepted, served after ``rail_ack`` has fallen, then a new power-up
   * - ABORT during a search
     - no new request is issued after the one being presented and at most one more that the fetch port already holds, the lanes and hit buffers are cleared, a flush is issued, and once its response has arrived the end record is sent with aborted set and ABORTED is set
   * - ABORT while a hit or error record is presented
     - the presented record and any record waiting behind it in the output stage are transferred, then the end record with aborted set follows
   * - ABORT once the end record has entered the output stage (presented, or waiting behind a stalled record)
     - no effect, the end record is transferred with aborted clear
   * - ABORT during power-up
     - the search ends as above, the power-up completes and power-down follows
   * - ABORT during a search, for BLOCKS_FETCHED
     - every first chunk request transferred up to the end record is counted, including the requests that go out after the ABORT and before the flush. An ABORT after the third first chunk transfer of case ``small`` leaves a count of 3 to 5, where the uninterrupted search gives 8.
   * - read of BLOCKS_FETCHED that meets a counted transfer
     - the order is free: the read returns the count before or after that transfer
   * - read of BLOCKS_FETCHED after the end record has been transferred
     - the final count of the search
   * - self-test after a search
     - BLOCKS_FETCHED keeps the search's count
   * - records sent before an abort
     - always a prefix of the records of the uninterrupted search, and the end record counts the hit records among them
   * - chunk request past the end of a block
     - one empty beat, discarded
   * - block of a compressed size that is a multiple of 128
     - ends with the empty response of the next chunk
   * - response with an unexpected ``din_tid``
     - discarded with the rest of its response, TAG_ERROR set, the expected response still awaited
   * - ``hit_tready`` held low
     - decoding stalls when the hit buffers fill, responses are still accepted, no record is lost, and power-down waits for the end record
   * - ``fetch_ready`` held low
     - the engine waits with the request presented

Resets in operation
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - ``rst_n`` alone
     - The core returns to idle. A search or self-test stops, and no end record is sent for a killed search. The records sent before the reset are a prefix of the search's records. The hit buffers are emptied and every register returns to its reset value, so the configuration must be written again. The lanes are clamped and reset. ``rail_req`` falls once ``rail_ack`` has answered its rise, during the reset or after it, and the engine then waits for ``rail_ack`` low before any power-up (see `Power`_). The first fetch request after the release is a flush (see `Flush`_).
   * - ``presetn`` alone
     - The APB side returns to idle and drops its request. A search or self-test goes on, and the configuration, BLOCKS_FETCHED and ECO_CTRL are kept. A write in progress when ``presetn`` asserts may or may not take effect. After the release the APB side waits for the acknowledge to be low before it starts the next access.
   * - both together
     - both of the above, except that ``rail_req`` falls even if ``rail_ack`` has not answered its rise (see `Power`_), and the flush counter is cleared if they overlap long enough (see `Flush`_)

The APB side sees the core reset through a synchronizer, at the third or fourth
``pclk`` edge after the core enters reset (21 to 42 ns after ``rst_n`` falls). An
access whose access phase began before that edge and does not complete at it ends
with ``pslverr`` at the next edge, whether it was waiting behind the access before it
or its request had already crossed. An access whose access phase begins at that edge
or later waits with ``pready`` low until the core is out of reset and the acknowledge
is low, and is then carried out on the reset values of the registers. An access that
completes at that edge or earlier, or ends with ``pslverr``, acted before the reset or
not at all, and the reset clears whatever it wrote or started. The core acts only on
a rising request that follows a low request seen since its own reset, so a request
that was high across a core reset is never taken.

After either reset ends, the first transfer on each port can take place as soon
as the port's ready or valid signal allows it, with no further delay required.

Test and pass-through ports
---------------------------

``scan_en`` and ``test_mode`` must be low in operation. ``test_mode`` high holds
the clamps open, ``rail_req`` high and the lane reset off. ``pt_out`` is
``pt_in`` delayed by exactly two ``clk`` cycles. These flops have no reset and
are not affected by either reset, by a search or by the rail.

Throughput
----------

Each lane sustains 6 decoded bytes per ``clk`` cycle on copy-heavy logs in which
every block survives, with a fetch latency of at most 64 cycles, at most one hit
per 256 decoded bytes on average and ``hit_tready`` high. The rate is measured as
the sum of the decoded sizes of all blocks fetched, divided by ``LANES`` and by the
cycles from the first chunk response beat to the end record.

Reference model and test cases
------------------------------

The reference model in ``model/`` is written in Python 3 with the standard
library only. Commands are run from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - command
     - function
   * - ``python3 -m model.make_cases``
     - writes ``tests/cases/`` from fixed seeds
   * - ``python3 -m model.run_case tests/cases/basic``
     - recomputes a case's records from its files and compares them with ``expected.hex`` (``--dump`` prints every record)
   * - ``python3 -m model.check_stream actual.hex expected.hex``
     - compares a record stream, one record of 16 hex digits a line, with the expected one and prints the first difference
   * - ``python3 -m model.bist 3 4 5``
     - prints the fault-free signatures
   * - ``python3 -m unittest model.test_model``
     - self-test of the model, which also checks that ``tests/cases/`` matches a fresh run of the generator

Each case is a folder ``tests/cases/NAME/`` of files for ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - file
     - contents
   * - ``config.hex``
     - 17 words of 8 hex digits: 0 ``COLUMN_FIRST``, 1 ``COLUMN_COUNT``, 2 ``LIT_LEN``, 3 to 10 LIT0_LO, LIT0_HI to LIT3_LO, LIT3_HI, 11 number of expected records with the end record, 12 lines of ``blocks.hex``, 13 lines of ``bytes.hex``, 14 columns in ``summary.hex``, 15 decoded bytes of all surviving blocks, 16 the BLOCKS_FETCHED value of an uninterrupted search
   * - ``summary.hex``
     - 512 beats of 64 hex digits per column, columns in order from ``COLUMN_FIRST``, line 512i + beat holding that beat of column ``COLUMN_FIRST`` + i
   * - ``blocks.hex``
     - one line of 24 hex digits per block, line (column - ``COLUMN_FIRST``) * 64 + block: [95:64] decoded length (bytes decoded before the error for a malformed block), [63:32] first line of the block in ``bytes.hex``, [31:0] compressed length
   * - ``bytes.hex``
     - compressed bytes of all blocks, one byte a line
   * - ``expected.hex``
     - the records of an uninterrupted search, end record last

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - case
     - contents
   * - ``workload``
     - columns 0x100 to 0x103 of service logs in blocks of exactly 4096 bytes, compressed by the model's greedy compressor (hash chain on 4 bytes). The literals ``status=`` and ``WARN`` occur in every block, so every block survives, with about one hit per 240 decoded bytes.
   * - ``basic``
     - columns 0x41 and 0x42 with the literals ``abcdefgh``, ``abc``, ``bcd`` and ``fg``. Occurrences start at every position within the 8-byte groups of decoded bytes, overlap, repeat, start at offset 0 and end on a block's last byte, and one crosses a block boundary. Some blocks are pruned, one survives the probe without a hit of the long literal, blocks of exactly 128, 256, 384, 512 and 1024 compressed bytes survive, and the last block of column 0x42 is 9 bytes long.
   * - ``malformed``
     - column 0x7FFF with every error code, errors at the first sequence, inside the literals, inside each extension, inside the offset, after a complete match and on a chunk boundary, output over 4096 bytes by a literal run and by a match, an empty block, a block of the single token 8'h00, error-free blocks of exactly 128 and 256 compressed bytes and one of 4096 decoded bytes
   * - ``offsets``
     - column 3 with the 1-byte literals ``a``, ``b``, ``c`` and ``d`` over decoded text of those letters only, so the records trace every decoded byte. Matches of offsets 1 to 48 and 21 longer offsets up to 3000 start at every byte position within a 16-byte word, with overlapping copies, match lengths across the extension boundaries and offsets near 3950.
   * - ``small``
     - column 0xA00 with 8 surviving blocks of 1024 bytes (blocks 3, 9, 17, 26, 33, 41, 50 and 62) for reset, power and abort tests
   * - ``many``
     - 16 columns of 64 short blocks that all survive, so that one search fetches 1,024 blocks and sets bits 9 and 10 of BLOCKS_FETCHED.
   * - ``banks``
     - columns 0xB00 and 0xB01 of short log lines with the literals ``errno=5``, ``retries=``, ``vol=tank`` and ``page_in`` (22 trigrams). Blocks 0, 7, 15, 23, 31, 39, 46, 54 and 63 hold every literal and survive. Blocks 4, 11, 19, 26, 34, 42, 50 and 58 hold every literal but ``errno=5``, and each is pruned by one bank alone, banks 0 to 7 in that order. The summary of each of these blocks has the bit of the trigram ``o=5`` set in the other seven banks, beyond what the summary rule sets, because the rule sets the same bits in banks k and k+4. The other blocks lack ``errno=5`` and are pruned by two banks or more.

``tests/cases/bist/signature.hex`` holds the fault-free signatures for ``LANES``
= 3, 4 and 5 on lines 0, 1 and 2.
