import argparse
import hashlib
import math
import os
import re
import shlex
import sys
import textwrap

from . import engine
from . import lz4
from . import summary

CHUNK = 128
SLOTS = 3
WORD = 16
GROUP = 8
LANE_TARGET = 6
FETCH_LATENCY = 64
OWN_BEATS = 4
AHEAD_BEATS = 8
WINDOWS = (128, 64)
STATED_HIT_SPACING = 256
STATED_HIT_BUFFER = 16
LANES = 3

CASE_FILES = (
    ("config.hex", 8),
    ("summary.hex", 64),
    ("blocks.hex", 24),
    ("bytes.hex", 2),
    ("expected.hex", 16),
)
HEX_DIGITS = set("0123456789abcdefABCDEF")

LITERAL_BINS = ((0, 0), (1, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, None))
MATCH_BINS = ((4, 7), (8, 15), (16, 31), (32, 63), (64, 127), (128, None))
OFFSET_BINS = ((1, 7), (8, 40), (41, 64), (65, 128), (129, 256), (257, 1024), (1025, None))


class CaseError(Exception):
    pass


class Sequence:

    def __init__(self, literal_start, end, literal_count, match_length, offset, position,
                 literal_extension, match_extension):
        self.literal_start = literal_start
        self.end = end
        self.literal_count = literal_count
        self.match_length = match_length
        self.offset = offset
        self.position = position
        self.literal_extension = literal_extension
        self.match_extension = match_extension


class Block:

    def __init__(self, column, index, data, decoded, sequences):
        self.column = column
        self.index = index
        self.data = data
        self.decoded = decoded
        self.sequences = sequences


# case files

def read_words(folder, name, digits):
    path = os.path.join(folder, name)
    try:
        handle = open(path)
    except OSError as error:
        raise CaseError("%s: cannot be read (%s)" % (path, error.strerror))
    words = []
    with handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != digits or not set(text) <= HEX_DIGITS:
                raise CaseError("%s line %d: expected %d hex digits, found %r" % (path, line_number, digits, text[:80]))
            words.append(int(text, 16))
    return words


def file_identity(folder, name):
    path = os.path.join(folder, name)
    with open(path, "rb") as handle:
        content = handle.read()
    return name, content.count(b"\n"), hashlib.sha256(content).hexdigest()


def walk_sequences(data):
    # same grammar as lz4.decode, keeping where each field lies in the block
    sequences = []
    position = 0
    pos = 0
    n = len(data)
    while pos < n:
        token = data[pos]
        pos += 1
        literal_count = token >> 4
        literal_extension = 0
        if literal_count == 15:
            while True:
                extra = data[pos]
                pos += 1
                literal_extension += 1
                literal_count += extra
                if extra != 255:
                    break
        literal_start = pos
        pos += literal_count
        if pos >= n:
            sequences.append(Sequence(literal_start, pos, literal_count, 0, 0, position, literal_extension, 0))
            position += literal_count
            break
        offset = data[pos] | data[pos + 1] << 8
        pos += 2
        match_length = token & 15
        match_extension = 0
        if match_length == 15:
            while True:
                extra = data[pos]
                pos += 1
                match_extension += 1
                match_length += extra
                if extra != 255:
                    break
        match_length += lz4.MIN_MATCH
        sequences.append(Sequence(literal_start, pos, literal_count, match_length, offset, position,
                                  literal_extension, match_extension))
        position += literal_count + match_length
    return sequences, position


def load_case(folder):
    files = {name: read_words(folder, name, digits) for name, digits in CASE_FILES}
    words = files["config.hex"]
    if len(words) != 17:
        raise CaseError("%s: config.hex has %d words, expected 17" % (folder, len(words)))
    columns = words[14]
    checks = (
        ("summary.hex", len(files["summary.hex"]), summary.BEATS * columns, "512 beats per column"),
        ("blocks.hex", len(files["blocks.hex"]), words[12], "config.hex word 12"),
        ("blocks.hex", len(files["blocks.hex"]), summary.BLOCKS * columns, "64 blocks per column"),
        ("bytes.hex", len(files["bytes.hex"]), words[13], "config.hex word 13"),
        ("expected.hex", len(files["expected.hex"]), words[11], "config.hex word 11"),
    )
    for name, found, expected, rule in checks:
        if found != expected:
            raise CaseError("%s: %s has %d lines, expected %d (%s)" % (folder, name, found, expected, rule))

    config = engine.Config.from_registers(words[0], words[1], words[2], words[3:11])
    data = bytes(files["bytes.hex"])
    blocks = []
    for line, entry in enumerate(files["blocks.hex"]):
        decoded_length = entry >> 64
        first = (entry >> 32) & 0xFFFFFFFF
        length = entry & 0xFFFFFFFF
        column, index = divmod(line, summary.BLOCKS)
        where = "%s: block %d of column 0x%X" % (folder, index, config.column_first + column)
        if first + length > len(data):
            raise CaseError("%s lies past the end of bytes.hex" % where)
        block = data[first:first + length]
        decoded, error = lz4.decode(block)
        if error:
            raise CaseError("%s is malformed (error code %d), so its sequences cannot be counted" % (where, error))
        if len(decoded) != decoded_length:
            raise CaseError("%s decodes to %d bytes, blocks.hex says %d" % (where, len(decoded), decoded_length))
        sequences, produced = walk_sequences(block)
        assert produced == len(decoded)
        blocks.append(Block(column, index, block, len(decoded), sequences))

    survivors = []
    for column in range(columns):
        beats = files["summary.hex"][summary.BEATS * column:summary.BEATS * (column + 1)]
        mask = summary.probe(summary.beats_to_banks(beats), config.literals)
        survivors += [(mask >> b) & 1 == 1 for b in range(summary.BLOCKS)]
    fetched = [block for block, kept in zip(blocks, survivors) if kept]
    if len(fetched) != words[16]:
        raise CaseError("%s: %d blocks survive the probe, config.hex word 16 says %d fetched" % (
            folder, len(fetched), words[16]))
    if sum(block.decoded for block in fetched) != words[15]:
        raise CaseError("%s: fetched blocks decode to %d bytes, config.hex word 15 says %d" % (
            folder, sum(block.decoded for block in fetched), words[15]))

    hits = {}
    ends = 0
    for record in files["expected.hex"]:
        kind = record >> 62
        if kind == engine.KIND_HIT:
            key = (((record >> 46) & 0xFFFF) - config.column_first, (record >> 40) & 0x3F)
            hits[key] = hits.get(key, 0) + 1
        elif kind == engine.KIND_END:
            ends += 1
            end_hits = record & 0xFFFFFFFF
    if ends != 1 or files["expected.hex"][-1] >> 62 != engine.KIND_END:
        raise CaseError("%s: expected.hex must end with exactly one end record" % folder)
    if end_hits != sum(hits.values()):
        raise CaseError("%s: end record counts %d hits, expected.hex holds %d" % (folder, end_hits, sum(hits.values())))

    return {
        "config": config,
        "columns": columns,
        "blocks": blocks,
        "fetched": fetched,
        "hits": hits,
        "identity": [file_identity(folder, name) for name, _ in CASE_FILES],
    }


def read_bench_figure(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CaseError("%s: cannot be read (%s)" % (path, error.strerror))
    values = set()
    for line in lines:
        found = re.match(r"\s*FIGURE lane_bytes_per_cycle (\S+)\s*$", line)
        if found:
            try:
                values.add(float(found.group(1)))
            except ValueError:
                raise CaseError("%s: cannot read a number in %r" % (path, line.strip()))
    if not values:
        raise CaseError("%s: no line 'FIGURE lane_bytes_per_cycle X'" % path)
    if len(values) > 1:
        raise CaseError("%s: differing lane_bytes_per_cycle lines %s" % (path, sorted(values)))
    return values.pop()


# figures

def chunk_decoded(block):
    # literal bytes count where they lie, a match where its sequence ends
    counts = [0] * ((len(block.data) + CHUNK - 1) // CHUNK)
    for sequence in block.sequences:
        for k in range(sequence.literal_count):
            counts[(sequence.literal_start + k) // CHUNK] += 1
        if sequence.match_length:
            counts[(sequence.end - 1) // CHUNK] += sequence.match_length
    return counts


def stretch(blocks, first, last):
    compressed = 0
    decoded = 0
    for block in blocks:
        counts = chunk_decoded(block)
        for k in range(first, min(last + 1, len(counts))):
            compressed += min(CHUNK, len(block.data) - CHUNK * k)
            decoded += counts[k]
    return compressed, decoded


def port_cycles(block, window):
    # per sequence: (word writes, source word reads, far match)
    cycles = []
    last_word = None
    for sequence in block.sequences:
        before = sequence.position
        after = before + sequence.literal_count + sequence.match_length
        writes = after // WORD - before // WORD
        reads = 0
        far = sequence.match_length > 0 and sequence.offset > window
        if far:
            source = before + sequence.literal_count - sequence.offset
            first = source // WORD
            final = (source + sequence.match_length - 1) // WORD
            reads = final - first + 1
            if first == last_word:
                reads -= 1
            last_word = final
        cycles.append((writes, reads, far))
    return cycles


def output_cycles(sequence):
    return math.ceil(sequence.literal_count / GROUP) + math.ceil(sequence.match_length / GROUP)


def parser_cycles(sequence):
    cycles = 1 + sequence.literal_extension + math.ceil(sequence.literal_count / GROUP)
    if sequence.match_length:
        cycles += 1 + sequence.match_extension
    return cycles


def merged_output_cycles(block, window):
    # copy engine steps: literal commands of up to 8 bytes, one match command each,
    # and a second command in the spare byte lanes where the engine allows it
    commands = []
    for sequence in block.sequences:
        remaining = sequence.literal_count
        while remaining:
            step = min(GROUP, remaining)
            commands.append(["literal", step, True])
            remaining -= step
        if sequence.match_length:
            mergeable = sequence.offset > window or sequence.offset >= GROUP
            commands.append(["match", sequence.match_length, mergeable])
    cycles = 0
    i = 0
    while i < len(commands):
        current = commands[i]
        following = commands[i + 1] if i + 1 < len(commands) else None
        first = min(GROUP, current[1])
        spare = GROUP - first
        current[1] -= first
        cycles += 1
        if following and spare:
            if current[0] == "literal" and following[0] == "match" and following[2]:
                following[1] -= min(spare, following[1])
            elif current[0] == "match" and current[1] == 0 and following[0] == "literal":
                following[1] -= min(spare, following[1])
        if current[1] == 0:
            i += 1
            if following is not None and following[1] == 0:
                i += 1
    return cycles


def lane_rate(blocks, window):
    decoded = sum(block.decoded for block in blocks)
    sequences = sum(len(block.sequences) for block in blocks)
    totals = {"writes": 0, "reads": 0, "far": 0, "output": 0, "merged": 0, "parser": 0,
              "worst": 0, "port_ahead": 0}
    for block in blocks:
        for sequence, (writes, reads, far) in zip(block.sequences, port_cycles(block, window)):
            port = writes + reads
            output = output_cycles(sequence)
            totals["writes"] += writes
            totals["reads"] += reads
            totals["far"] += far
            totals["output"] += output
            totals["parser"] += parser_cycles(sequence)
            totals["worst"] += max(port, output)
            totals["port_ahead"] += port > output
        totals["merged"] += merged_output_cycles(block, window)
    port = totals["writes"] + totals["reads"]
    return {
        "far": totals["far"] / sequences,
        "reads": totals["reads"] / sequences,
        "writes": totals["writes"] / sequences,
        "port": port / sequences,
        "output": totals["output"] / sequences,
        "merged": totals["merged"] / sequences,
        "parser": totals["parser"] / sequences,
        "port_ahead": totals["port_ahead"] / sequences,
        "port_busy": port / totals["worst"],
        "rate_sequence": decoded / totals["worst"],
        "rate_smoothed": decoded / max(port, totals["output"]),
        "rate_merged": decoded / max(port, totals["merged"], totals["parser"]),
    }


def histogram(values, bins):
    rows = []
    for low, high in bins:
        count = sum(1 for x in values if x >= low and (high is None or x <= high))
        label = "%s and over" % number(low) if high is None else (
            number(low) if low == high else "%s to %s" % (number(low), number(high)))
        rows.append((label, count))
    return rows


# text

def number(value, digits=0):
    return "{:,.{}f}".format(value, digits)


def share(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "none"


def ratio(decoded, compressed):
    return "%.2f" % (decoded / compressed) if compressed else "none"


def paragraph(text):
    return [textwrap.fill(text, 90, break_long_words=False, break_on_hyphens=False), ""]


def table(header, rows, title=None, widths=None):
    lines = [".. list-table::" + (" " + title if title else ""), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for k, cell in enumerate(row):
            lines.append(("   * - " if k == 0 else "     - ") + str(cell))
    return lines + [""]


def mix_section(name, blocks):
    literals = [s.literal_count for b in blocks for s in b.sequences]
    matches = [s for b in blocks for s in b.sequences if s.match_length]
    lengths = [s.match_length for s in matches]
    offsets = [s.offset for s in matches]
    decoded = sum(b.decoded for b in blocks)
    literal_bytes = sum(literals)
    out = []

    rows = [(label, number(count), share(count, len(literals))) for label, count in histogram(literals, LITERAL_BINS)]
    out += table(("Literal run L (bytes)", "Sequences", "Share"), rows, "Literal runs, %s" % name)
    rows = [(label, number(count), share(count, len(lengths))) for label, count in histogram(lengths, MATCH_BINS)]
    out += table(("Match length M (bytes)", "Matches", "Share"), rows, "Match lengths, %s" % name)
    rows = [(label, number(count), share(count, len(offsets))) for label, count in histogram(offsets, OFFSET_BINS)]
    out += table(("Offset D (bytes)", "Matches", "Share"), rows, "Match offsets, %s" % name)

    inside_128 = sum(1 for d in offsets if d <= 128)
    inside_64 = sum(1 for d in offsets if d <= 64)
    out += paragraph(
        "Over %s, the mean literal run is %.2f bytes over all %s sequences and the mean match "
        "is %.2f bytes over %s matches. Literals are %s of the decoded bytes. The mean offset is "
        "%s bytes. Of the matches, %s have D of 128 or less (%s) and %s have D of 64 or less (%s)."
        % (name, literal_bytes / len(literals), number(len(literals)),
           sum(lengths) / len(lengths) if lengths else 0.0, number(len(lengths)),
           share(literal_bytes, decoded), number(sum(offsets) / len(offsets) if offsets else 0.0, 1),
           number(inside_128), share(inside_128, len(offsets)), number(inside_64), share(inside_64, len(offsets))))
    return out


def chunk_section(name, blocks):
    stretches = (
        ("chunk 0", 0, 0),
        ("chunk 1", 1, 1),
        ("chunk 2", 2, 2),
        ("chunks 0 to 2 (first 384 bytes)", 0, 2),
        ("chunks 1 and 2", 1, 2),
        ("whole block", 0, None),
    )
    rows = []
    for label, first, last in stretches:
        compressed, decoded = stretch(blocks, first, 1 << 20 if last is None else last)
        drain = "%.2f" % (LANE_TARGET * compressed / decoded) if decoded else "none"
        rows.append((label, number(compressed), number(decoded), ratio(decoded, compressed), drain))
    return table(("Stretch of each block", "Compressed bytes", "Decoded bytes", "Ratio",
                  "Compressed bytes per cycle at %d decoded" % LANE_TARGET), rows, "Ratio by chunk, %s" % name)


def rate_section(blocks):
    figures = {window: lane_rate(blocks, window) for window in WINDOWS}
    rows = [
        ("far matches (D over the window) per sequence", "far", "%.3f"),
        ("history SRAM reads per sequence", "reads", "%.3f"),
        ("history SRAM word writes per sequence", "writes", "%.3f"),
        ("port cycles per sequence (reads and writes)", "port", "%.3f"),
        ("output cycles per sequence, ceil(L/8) + ceil(M/8)", "output", "%.3f"),
        ("sequences whose port cycles exceed their output cycles", "port_ahead", "percent"),
        ("port busy at the per-sequence rate", "port_busy", "percent"),
        ("decoded bytes per cycle, per-sequence maximum of port and output", "rate_sequence", "%.2f"),
        ("decoded bytes per cycle, port and output totals", "rate_smoothed", "%.2f"),
        ("output cycles per sequence with the copy engine's command merges", "merged", "%.3f"),
        ("parser cycles per sequence", "parser", "%.3f"),
        ("decoded bytes per cycle, totals of port, merged output and parser", "rate_merged", "%.2f"),
    ]
    body = []
    for label, key, style in rows:
        cells = []
        for window in WINDOWS:
            value = figures[window][key]
            cells.append("%.1f%%" % (100.0 * value) if style == "percent" else style % value)
        body.append((label,) + tuple(cells))
    header = ("Figure",) + tuple("%d-byte window" % window for window in WINDOWS)
    return table(header, body, "Lane rate derivation", (60,) + (20,) * len(WINDOWS)), figures


def write_record(case, folder, command, bench_figure, bench_log):
    blocks = case["blocks"]
    fetched = case["fetched"]
    config = case["config"]
    same = len(fetched) == len(blocks)
    sets = [("all blocks", blocks)] if same else [("all blocks", blocks), ("fetched blocks", fetched)]
    mix_name = "all blocks" if same else "the fetched blocks"
    literals = " and ".join("``%s``" % x.decode("latin-1") for x in config.literals if x)
    out = [
        ".. Generated by ``%s`` from %s." % (command, folder),
        ".. Do not edit by hand. Change model/workload_record.py and run it again.",
        "",
        "============",
        "Workload mix",
        "============",
        "",
    ]
    out += paragraph(
        "The workload case (%s) holds %d column%s of service logs from column 0x%X, searched for %s. "
        "Every figure below is computed by model/workload_record.py from the case files alone. The blocks "
        "in blocks.hex and bytes.hex are parsed and decoded with the reference model's LZ4 decoder, the "
        "fetched blocks are those that survive the model's probe of summary.hex with the literals in "
        "config.hex, and hits are counted in expected.hex."
        % (folder, case["columns"], "" if case["columns"] == 1 else "s", config.column_first, literals))
    if same:
        out += paragraph("Every block of the case survives the probe, so the fetched blocks are all %d "
                         "blocks and each figure is over that one set." % len(blocks))
    else:
        out += paragraph("%d of the %d blocks survive the probe and are fetched. Each table names the set "
                         "it is over." % (len(fetched), len(blocks)))
    out += table(("File", "Lines", "SHA-256"), [(name, number(lines), "``%s``" % digest)
                                                for name, lines, digest in case["identity"]],
                 "Case files", (14, 10, 76))

    # size and chunks
    out += ["Size and compression", "--------------------", ""]
    out += paragraph("A sequence is one LZ4 token with its literals and its match. The last sequence of a "
                     "block has literals only and is counted. The compression ratio is decoded bytes over "
                     "compressed bytes.")
    rows = []
    for label, key in (("blocks", "blocks"), ("compressed bytes", "compressed"), ("decoded bytes", "decoded"),
                       ("sequences", "sequences"), ("matches", "matches"),
                       ("decoded bytes per sequence", "per_sequence"), ("compression ratio", "ratio")):
        cells = [label]
        for _, chosen in sets:
            compressed = sum(len(b.data) for b in chosen)
            decoded = sum(b.decoded for b in chosen)
            sequences = sum(len(b.sequences) for b in chosen)
            values = {
                "blocks": number(len(chosen)),
                "compressed": number(compressed),
                "decoded": number(decoded),
                "sequences": number(sequences),
                "matches": number(sum(1 for b in chosen for s in b.sequences if s.match_length)),
                "per_sequence": "%.2f" % (decoded / sequences) if sequences else "none",
                "ratio": ratio(decoded, compressed),
            }
            cells.append(values[key])
        rows.append(tuple(cells))
    header = ("Figure", "Value") if same else ("Figure",) + tuple(name for name, _ in sets)
    out += table(header, rows, "Workload size")

    out += ["Ratio by chunk", "--------------", ""]
    out += paragraph(
        "A chunk is 128 compressed bytes of a block, in the order the lane receives them. A literal byte "
        "counts in the chunk that holds it. The M bytes of a match count in the chunk that holds the last "
        "compressed byte of its sequence (the offset's high byte or the last length byte), because the copy "
        "can start only once that byte is parsed. Tokens, length bytes and offsets decode to nothing. The "
        "ratio of a stretch is its decoded bytes over its compressed bytes, summed over the blocks that "
        "reach it, and the last column is %d divided by that ratio." % LANE_TARGET)
    for name, chosen in sets:
        out += chunk_section(name, chosen)

    # mix and hits
    out += ["Literals, matches and offsets", "-----------------------------", ""]
    out += mix_section(mix_name, fetched)

    out += ["Hit density", "-----------", ""]
    hits = case["hits"]
    total = sum(hits.values())
    decoded = sum(b.decoded for b in fetched)
    per_block = [hits.get((b.column, b.index), 0) for b in fetched]
    over = sum(1 for x in per_block if x > STATED_HIT_BUFFER)
    held_hits = math.ceil(max(per_block) * (LANES - 1) / LANES) + 1
    out += paragraph(
        "The fetched blocks hold %s hits in %s decoded bytes, one hit per %.1f decoded bytes, against the "
        "specification's one per %d. A fetched block holds %.1f hits on average, from %d to %d, and %d of "
        "the %d blocks hold more than %d. With %d lanes a lane that is not the oldest would need %d entries "
        "for the block of %d hits (%d/%d of its hits and the block-end entry) against a buffer of %d, so "
        "such a lane can stall until the oldest block drains."
        % (number(total), number(decoded), decoded / total if total else 0.0, STATED_HIT_SPACING,
           total / len(fetched), min(per_block), max(per_block), over, len(fetched), STATED_HIT_BUFFER,
           LANES, held_hits, max(per_block), LANES - 1, LANES, STATED_HIT_BUFFER))

    # lane rate
    out += ["Lane rate", "---------", ""]
    rate_table, figures = rate_section(fetched)
    inner, outer = figures[WINDOWS[0]], figures[WINDOWS[1]]
    setter = "output side" if inner["output"] >= inner["port"] else "port"
    out += paragraph(
        "The derivation of the specification is applied per sequence over the fetched blocks, as the lane "
        "works. A match is near, and needs no read, when D is at most the window of flops (128 bytes in the "
        "RTL, 64 bytes as the alternative). A far match reads every 16-byte word from its first source byte "
        "to its last, less one when its first word is the last word read by the previous far match of the "
        "block. Word writes are the 16-byte words that the sequence completes. Port cycles are reads plus "
        "writes, and the output side takes ceil(L/8) + ceil(M/8) cycles. The parser marks a match near up "
        "to D of 128, the window of the RTL.")
    out += rate_table
    largest = {}
    spread = {}
    for window in WINDOWS:
        sides = {"port": figures[window]["port"], "merged output side": figures[window]["merged"],
                 "parser": figures[window]["parser"]}
        largest[window] = max(sides, key=sides.get)
        spread[window] = 100.0 * (max(sides.values()) / min(sides.values()) - 1.0)
    out += paragraph(
        "With the %d-byte window the port needs %.3f cycles per sequence against %.3f on the output side, "
        "so the %s sets the lane rate. With a %d-byte window the reads rise from %.2f to %.2f per sequence "
        "and the port needs %.3f cycles, %s the output side. Once the copy engine's merges are counted, the "
        "totals of port, output side and parser lie within %.1f%% of each other at %d bytes, and the "
        "largest is that of the %s at %d bytes and of the %s at %d bytes."
        % (WINDOWS[0], inner["port"], inner["output"], setter, WINDOWS[1], inner["reads"], outer["reads"],
           outer["port"], "still below" if outer["port"] < outer["output"] else "above",
           spread[WINDOWS[0]], WINDOWS[0], largest[WINDOWS[0]], WINDOWS[0], largest[WINDOWS[1]], WINDOWS[1]))
    out += paragraph(
        "The per-sequence rate takes each sequence alone, with no overlap between its port and output "
        "cycles and those of its neighbours. The totals assume that the write backlog and the read queue "
        "smooth the two sides completely. Both count only the port and the output side. The last three rows "
        "add the copy engine's merges (a literal step shares its cycle with a match that is far or has D of "
        "8 or more, and the end of a match with the next literals) and the parser's cycles (one for the "
        "token, one per length byte, one per 8 literals and one for the offset). Left out are block starts "
        "and ends, waits for input, the parser's refills of its 32-byte view, waits for a source word not "
        "yet written, the limit on pending word writes (8 words in a 128-byte window), the depth of the four-word read queue and of the "
        "command queue, and the matcher's backpressure. Reuse of the last word read is counted whenever the "
        "tags match, although the RTL reuses it only while it is still in the queue.")
    if bench_figure is None:
        out += paragraph("**Bench figure:** ``lane_bytes_per_cycle`` was not read, because the record was "
                         "generated without a bench log (``--bench-log``).")
    else:
        out += paragraph("**Bench figure:** ``lane_bytes_per_cycle`` = %.3f, read from %s."
                         % (bench_figure, bench_log))

    # input buffer
    out += ["Input buffer depth", "------------------", ""]
    refill_cycles = FETCH_LATENCY + OWN_BEATS + AHEAD_BEATS
    held = (SLOTS - 1) * CHUNK
    head = SLOTS * CHUNK
    refill = held / refill_cycles
    needed = LANE_TARGET / refill
    first_compressed, first_decoded = stretch(fetched, 0, 0)
    head_compressed, head_decoded = stretch(fetched, 0, SLOTS - 1)
    next_compressed, next_decoded = stretch(fetched, 1, SLOTS - 1)
    full = [b for b in fetched if len(b.data) >= head]
    short_head = 0
    short_next = 0
    for block in full:
        counts = chunk_decoded(block)
        short_head += sum(counts[:SLOTS]) < needed * head
        short_next += sum(counts[1:SLOTS]) < LANE_TARGET * refill_cycles
    out += paragraph(
        "When a slot frees, a lane still holds %d compressed bytes, and the refill arrives within "
        "%d + %d + %d = %d cycles. The lane never waits for input while those bytes last %d cycles, that is "
        "while it drains at most %d / %d = %.2f compressed bytes per cycle, or at %d decoded bytes per cycle "
        "while their ratio is at least %.2f. The ratio to hold to this rule is that of a block's first %d "
        "compressed bytes, not the block average, because the ratio is lowest at the block start, where "
        "the history is empty."
        % (held, FETCH_LATENCY, OWN_BEATS, AHEAD_BEATS, refill_cycles, refill_cycles, held, refill_cycles,
           refill, LANE_TARGET, needed, head))
    rows = [
        ("chunk 0", ratio(first_decoded, first_compressed),
         "%.2f" % (LANE_TARGET * first_compressed / first_decoded)),
        ("first %d bytes" % head, ratio(head_decoded, head_compressed),
         "%.2f" % (LANE_TARGET * head_compressed / head_decoded)),
        ("chunks 1 and 2", ratio(next_decoded, next_compressed),
         "%.2f" % (LANE_TARGET * next_compressed / next_decoded)),
        ("refill of the slots", "%.2f needed" % needed, "%.2f" % refill),
    ]
    out += table(("Stretch", "Ratio", "Compressed bytes per cycle"), rows,
                 "Drain at %d decoded bytes per cycle against refill" % LANE_TARGET)
    out += paragraph(
        "At %d decoded bytes per cycle chunk 0 drains %.2f and the first %d bytes drain %.2f compressed "
        "bytes per cycle, both above the %.2f that the slots refill. %d of the %d fetched blocks of %d "
        "compressed bytes or more have a ratio below %.2f over their first %d bytes. Chunks 1 and 2, which "
        "the lane holds while chunk 3 is fetched once chunk 0 is drained, last %.1f cycles on average "
        "against %d, and less than %d in %d blocks. Whether a block starts with its first three chunks "
        "already held depends on the previous block of the lane and is not derived here."
        % (LANE_TARGET, LANE_TARGET * first_compressed / first_decoded, head,
           LANE_TARGET * head_compressed / head_decoded, refill, short_head, len(full), head, needed, head,
           next_decoded / len(full) / LANE_TARGET if full else 0.0, refill_cycles, refill_cycles,
           short_next))
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="write the workload record from a case folder")
    parser.add_argument("--case", default=os.path.join("tests", "cases", "workload"))
    parser.add_argument("--out", default=os.path.join("runs", "workload.rst"))
    parser.add_argument("--bench-log", help="bench log with a line 'FIGURE lane_bytes_per_cycle X'")
    args = parser.parse_args()

    # the output path stays out of the record, so that a copy written elsewhere compares equal
    options = []
    if args.case != parser.get_default("case"):
        options += ["--case", args.case]
    if args.bench_log:
        options += ["--bench-log", args.bench_log]
    command = "python3 -m model.workload_record " + " ".join(shlex.quote(x) for x in options)
    try:
        case = load_case(args.case)
        bench_figure = read_bench_figure(args.bench_log) if args.bench_log else None
    except CaseError as error:
        print("workload_record: %s" % error, file=sys.stderr)
        return 1
    if not case["fetched"]:
        print("workload_record: %s: no block survives the probe" % args.case, file=sys.stderr)
        return 1

    text = write_record(case, args.case, command.rstrip(), bench_figure, args.bench_log)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("workload_record: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
