import argparse
import os
import random
import statistics

from . import bist
from . import casefiles
from . import engine
from . import logtext
from . import lz4
from . import summary

ALL_ONES = [(1 << 256) - 1] * summary.BANKS
BLOCKS = summary.BLOCKS
FILLER_WORDS = [
    "read", "write", "sync", "flush", "queue", "entry", "lock", "wait", "page", "index", "merge",
    "tree", "node", "root", "leaf", "split", "seek", "slot", "len=", "pos=", "0x1f", "42", "7",
    "ok", "retry", "tmp", "vol", "run", "=", ":", " ", " ", " ", "\n",
]


def summaries_of(blocks):
    return [summary.block_summary(lz4.decode(b)[0]) for b in blocks]


def filler(rng, size):
    text = ""
    while len(text) < size:
        text += rng.choice(FILLER_WORDS) + rng.choice([" ", " ", "_", "/", "\n"])
    return text[:size].encode()


def placed(rng, size, placements):
    text = bytearray(filler(rng, size))
    for offset, pattern in placements:
        text[offset:offset + len(pattern)] = pattern
    return bytes(text[:size])


def ext_size(count):
    return 0 if count < 15 else 1 + (count - 15) // 255


def exact_size_block(text, target):
    # the compressor's sequences for a prefix of the text, then closing literals
    # sized to reach the target exactly
    sequences, _ = lz4.parse_sequences(text)
    best = None
    size = 0
    position = 0
    for count in range(len(sequences) + 1):
        for literals in range(max(0, target - size - 3), max(0, target - size - 1) + 1):
            if literals >= 5 and size + 1 + ext_size(literals) + literals == target \
                    and position + literals <= len(text):
                best = (count, position, literals)
        if count == len(sequences):
            break
        literal_bytes, offset, length = sequences[count]
        size += len(lz4.encode_sequence(literal_bytes, offset, length))
        position += len(literal_bytes) + length
        if size >= target:
            break
    if best is None:
        raise ValueError("no exact size %d" % target)
    count, position, literals = best
    block = lz4.encode_sequences(sequences[:count], text[position:position + literals])
    assert len(block) == target and lz4.decode(block) == (text[:position + literals], 0)
    return block


def survivors_of(case):
    _, masks, _ = case.run()
    return masks


def write(folder, name, case):
    records, masks, decoded_total = casefiles.write_case(os.path.join(folder, name), case)
    hits = sum(1 for r in records if r >> 62 == engine.KIND_HIT)
    errors = sum(1 for r in records if r >> 62 == engine.KIND_ERROR)
    print("%-10s columns %d survivors %s records %d hits %d errors %d decoded %d" % (
        name, len(masks), [bin(m).count("1") for m in masks], len(records), hits, errors, decoded_total))
    return records, masks


# workload

def workload_case():
    literals = [b"status=", b"WARN"]
    case = casefiles.Case(engine.Config(0x0100, 4, literals))
    for column in range(4):
        texts = logtext.log_blocks(1000 + column, BLOCKS, required=literals)
        blocks = [lz4.compress(t) for t in texts]
        case.add_column(summaries_of(blocks), blocks)
    return case


def workload_mix(case):
    literal_runs = []
    match_lengths = []
    offsets = []
    sequences = []
    compressed = 0
    decoded = 0
    for column in case.blocks:
        for block in column:
            runs, lengths, distances = lz4.sequence_stats(block)
            literal_runs += runs
            match_lengths += lengths
            offsets += distances
            sequences.append(len(runs))
            compressed += len(block)
            decoded += len(lz4.decode(block)[0])
    near = sum(1 for x in offsets if x <= 40) / len(offsets)
    window = sum(1 for x in offsets if x <= 48) / len(offsets)
    near_bytes = sum(l for l, x in zip(match_lengths, offsets) if x <= 40) / sum(match_lengths)
    print("workload mix: blocks %d decoded %d compressed %d ratio %.2f" % (
        len(sequences), decoded, compressed, decoded / compressed))
    print("  sequences per block %.1f (min %d max %d)" % (
        statistics.mean(sequences), min(sequences), max(sequences)))
    print("  literal run mean %.2f median %.1f, match length mean %.2f median %.1f" % (
        statistics.mean(literal_runs), statistics.median(literal_runs),
        statistics.mean(match_lengths), statistics.median(match_lengths)))
    print("  offset mean %.1f median %.1f, offsets <= 16: %.3f, <= 40: %.3f, <= 48: %.3f" % (
        statistics.mean(offsets), statistics.median(offsets),
        sum(1 for x in offsets if x <= 16) / len(offsets), near, window))
    print("  match bytes with offset <= 40: %.3f" % near_bytes)
    print("  literal bytes %.3f of decoded" % (sum(literal_runs) / decoded))


# basic

BASIC_LITERALS = [b"abcdefgh", b"abc", b"bcd", b"fg"]
OVERLAP = [b"abcdefgh", b"abcabcdefgh", b"xabcx", b"xbcdx", b"abcdefghabcdefgh", b"bcdabc", b"abcd"]


def overlap_block(rng, size, count):
    placements = []
    taken = set()
    for i in range(count):
        pattern = rng.choice(OVERLAP) if i else b"abcdefgh"
        for _ in range(50):
            start = 8 * rng.randrange(max(1, (size - len(pattern)) // 8)) + rng.randrange(8)
            start = min(start, size - len(pattern))
            span = set(range(start - 1, start + len(pattern) + 1))
            if start >= 0 and not span & taken:
                placements.append((start, pattern))
                taken |= span
                break
    return placed(rng, size, placements)


def basic_case():
    rng = random.Random(2)
    case = casefiles.Case(engine.Config(0x0041, 2, BASIC_LITERALS))

    # column 0
    blocks = []
    group_sweep = [(8 * (4 + 3 * r) + r, b"abcdefgh") for r in range(8)]
    group_sweep += [(200 + 8 * r + 5, b"abc") for r in range(3)] + [(240 + 8 * r + 6, b"bcd") for r in range(2)]
    group_sweep += [(0, b"abcdefgh"), (4096 - 8, b"abcdefgh"), (300, b"abcabcdefghabcdefgh")]
    blocks.append(lz4.compress(placed(rng, 4096, group_sweep)))
    blocks.append(lz4.compress(filler(rng, 1500)))
    blocks.append(exact_size_block(overlap_block(rng, 600, 20), 128))
    blocks.append(exact_size_block(overlap_block(rng, 1400, 40), 256))
    blocks.append(lz4.compress(filler(rng, 700)))
    blocks.append(exact_size_block(overlap_block(rng, 2000, 50), 384))
    blocks.append(lz4.compress(placed(rng, 300, [(20, b"xabc bcdx cdex defx efgx fghx")])))
    blocks.append(lz4.compress(placed(rng, 900, [(100, b"abcdefgh"), (896, b"abcd")])))
    blocks.append(lz4.compress(placed(rng, 900, [(0, b"efgh"), (500, b"abcdefgh")])))
    sizes = [512, 1024]
    while len(blocks) < BLOCKS - 1:
        kind = rng.random()
        if kind < 0.3:
            blocks.append(lz4.compress(filler(rng, rng.randrange(16, 2500))))
        elif kind < 0.36 and sizes:
            blocks.append(exact_size_block(overlap_block(rng, 4096, 30), sizes.pop(0)))
        else:
            size = rng.randrange(64, 4097)
            blocks.append(lz4.compress(overlap_block(rng, size, max(1, size // 150))))
    blocks.append(lz4.compress(b"zz abcdefgh abc"))
    case.add_column(summaries_of(blocks), blocks)

    # column 1: few survivors, a short last block
    blocks = []
    for index in range(BLOCKS):
        if index in (0, 1, 31, 32, 62):
            blocks.append(lz4.compress(overlap_block(rng, rng.randrange(1000, 4097), 20)))
        elif index == BLOCKS - 1:
            blocks.append(lz4.compress(b"abcdefgh!"))
        elif index % 7 == 3:
            blocks.append(b"")
        else:
            blocks.append(lz4.compress(filler(rng, rng.randrange(1, 3000))))
    case.add_column(summaries_of(blocks), blocks)
    return case


# malformed

MALFORMED_LITERALS = [b"status=", b"req=", b"ms"]


def malformed_case(workload_texts):
    rng = random.Random(3)
    texts = iter(workload_texts)
    blocks = []
    summaries = []

    def good(block):
        blocks.append(block)
        summaries.append(summary.block_summary(lz4.decode(block)[0]))

    def bad(block, code):
        assert lz4.decode(block)[1] == code, (len(blocks), lz4.decode(block)[1], code)
        blocks.append(block)
        summaries.append(ALL_ONES)

    def prefix(size):
        # complete sequences of a log text, each with its match
        text = next(texts)[:size]
        sequences, last = lz4.parse_sequences(text)
        return bytearray(lz4.encode_sequences(sequences, b"")[:-1]), text[:len(text) - len(last)], last

    good(lz4.compress(next(texts)[:2000]))

    body, decoded, last = prefix(600)
    tail = lz4.compress(next(texts)[:1500])
    bad(bytes(body + lz4.encode_sequence(last, 0, 8) + tail), lz4.ERROR_OFFSET_ZERO)

    body, decoded, last = prefix(900)
    far = len(decoded) + len(last) + 1
    bad(bytes(body + lz4.encode_sequence(last, far, 6) + tail), lz4.ERROR_OFFSET_FAR)

    bad(lz4.encode_sequences([(b"", 1, 4)], b"status=0"), lz4.ERROR_OFFSET_FAR)

    text = next(texts)[:4090]
    sequences, last = lz4.parse_sequences(text)
    bad(lz4.encode_sequences(sequences + [(last, 50, 30)], b"status=200 req=1 2ms"), lz4.ERROR_OVERFLOW)

    text = next(texts)
    sequences, last = lz4.parse_sequences(text[:3900])
    bad(lz4.encode_sequences(sequences, last + text[3900:4096] + b"status=503 req=9 1ms"), lz4.ERROR_OVERFLOW)

    body, decoded, last = prefix(1200)
    bad(bytes(body + lz4.encode_sequence(last, 40, 12)), lz4.ERROR_TRUNCATED)

    body, decoded, last = prefix(700)
    bad(bytes(body + lz4.encode_sequence(last, 30, 5) + bytes([0xF0])), lz4.ERROR_TRUNCATED)

    body, decoded, last = prefix(700)
    bad(bytes(body + lz4.encode_sequence(last, 30, 5) + bytes([0xF3, 0xFF])), lz4.ERROR_TRUNCATED)

    body, decoded, last = prefix(800)
    bad(bytes(body + bytes([0xA4]) + b"status"), lz4.ERROR_TRUNCATED)

    body, decoded, last = prefix(800)
    bad(bytes(body + lz4.encode_sequence(last, 30, 5)[:-1]), lz4.ERROR_TRUNCATED)

    body, decoded, last = prefix(800)
    bad(bytes(body + lz4.encode_sequence(last, 30, 40)[:-1]), lz4.ERROR_TRUNCATED)

    bad(b"", 0)
    bad(bytes([0x00]), 0)
    bad(bytes([0x10]), lz4.ERROR_TRUNCATED)
    request = b"09:26:21.579 INFO  [http-exec-7] api.RequestLog - GET /v1/objects/1097 status=206 req=c386bbc4 1ms\n"
    good(exact_size_block(request + next(texts), 128))
    good(exact_size_block(next(texts), 256))

    # errors whose block ends exactly on a chunk boundary
    for target in (128, 256):
        text = next(texts)
        sequences, _ = lz4.parse_sequences(text)
        size = 0
        count = 0
        while size + len(lz4.encode_sequence(*sequences[count])) < target - 40:
            size += len(lz4.encode_sequence(*sequences[count]))
            count += 1
        position = sum(len(x[0]) + x[2] for x in sequences[:count])
        literals = target - size - 3
        literals -= ext_size(literals)
        block = lz4.encode_sequences(sequences[:count], b"")[:-1]
        block += lz4.encode_sequence(text[position:position + literals], 16, 4)
        assert len(block) == target
        bad(block, lz4.ERROR_TRUNCATED)

    text = next(texts)
    sequences, last = lz4.parse_sequences(text)
    good(lz4.encode_sequences(sequences, last))
    assert len(lz4.decode(blocks[-1])[0]) == 4096
    bad(lz4.encode_sequences(sequences + [(last, 1, 4)], b"status="), lz4.ERROR_OVERFLOW)

    bad(lz4.encode_sequences([(b"ab", 2, 4000)], b"c" * 94 + b"status=1ms"), lz4.ERROR_OVERFLOW)

    while len(blocks) < BLOCKS - 1:
        kind = rng.random()
        if kind < 0.35:
            good(lz4.compress(filler(rng, rng.randrange(64, 2000))))
        else:
            good(lz4.compress(next(texts)[:rng.randrange(200, 4097)]))
    body, decoded, last = prefix(2500)
    bad(bytes(body + lz4.encode_sequence(last, 0, 4) + bytes(8)), lz4.ERROR_OFFSET_ZERO)

    case = casefiles.Case(engine.Config(0x7FFF, 1, MALFORMED_LITERALS))
    case.add_column(summaries, blocks)
    return case


# offsets

OFFSET_LITERALS = [b"a", b"b", b"c", b"d"]
LONG_OFFSETS = [49, 56, 63, 64, 65, 80, 100, 127, 128, 129, 255, 256, 257, 511, 512, 1000, 1023, 1024, 2047,
                2048, 3000]
MATCH_LENGTHS = [4, 5, 6, 7, 8, 9, 12, 15, 16, 17, 18, 19, 20, 23, 24, 31, 32, 33, 40, 48]


class SequenceBlock:

    def __init__(self, rng, head=64):
        self.rng = rng
        self.sequences = []
        self.out = bytearray()
        self.pending = self.letters(head)

    def letters(self, count):
        return bytes(self.rng.choice(b"abcd") for _ in range(count))

    def size(self):
        return len(self.out) + len(self.pending)

    def add(self, offset, length, literal_count):
        literals = self.pending + self.letters(literal_count)
        self.pending = b""
        self.out += literals
        assert 0 < offset <= len(self.out)
        for _ in range(length):
            self.out.append(self.out[-offset])
        self.sequences.append((literals, offset, length))

    def aligned(self, offset, length, alignment, extra=0):
        literal_count = (alignment - self.size()) % 16 + extra
        while self.size() + literal_count < offset:
            self.add(self.rng.randrange(1, self.size() + 1), 60, 16)
            literal_count = (alignment - self.size()) % 16 + extra
        self.add(offset, length, literal_count)

    def finish(self):
        block = lz4.encode_sequences(self.sequences, self.pending + self.letters(12))
        decoded, error = lz4.decode(block)
        assert error == 0 and len(decoded) <= lz4.BLOCK_LIMIT, (error, len(decoded))
        return block


def offset_alignments(blocks):
    # (offset, destination byte within its 16-byte word) of every match
    covered = set()
    for block in blocks:
        runs, lengths, offsets = lz4.sequence_stats(block)
        position = 0
        for run, length, offset in zip(runs, lengths, offsets):
            position += run
            covered.add((offset, position % 16))
            position += length
    return covered


def offsets_case():
    rng = random.Random(4)
    jobs = []
    for offset in range(1, 49):
        for alignment in range(16):
            jobs.append((offset, rng.choice(MATCH_LENGTHS), alignment, 0))
    for offset in LONG_OFFSETS:
        for alignment in range(16):
            jobs.append((offset, rng.choice(MATCH_LENGTHS), alignment, 0))
    for offset in range(1, 17):
        for length in (64, 273, 274, 275):
            jobs.append((offset, length, rng.randrange(16), 0))
    for literal_count in (14, 15, 16, 269, 270, 271, 525):
        jobs.append((rng.randrange(1, 49), 8, 0, literal_count - literal_count % 16))

    blocks = []
    current = SequenceBlock(rng)
    for offset, length, alignment, extra in jobs:
        if max(current.size(), offset) + 16 + extra + length + 40 > 4096:
            blocks.append(current.finish())
            current = SequenceBlock(rng)
        current.aligned(offset, length, alignment, extra)
    blocks.append(current.finish())

    # far offsets near the end of a full block
    current = SequenceBlock(rng, head=3960)
    for alignment in range(6):
        current.aligned(3950 + alignment, 5, alignment)
    current.add(len(current.out), 4, 0)
    blocks.append(current.finish())

    while len(blocks) < BLOCKS:
        size = rng.randrange(16, 300)
        text = bytes(rng.choice(b"abcd") for _ in range(size))
        blocks.append(lz4.compress(text))

    covered = offset_alignments(blocks)
    missing = [(o, a) for o in list(range(1, 49)) + LONG_OFFSETS for a in range(16) if (o, a) not in covered]
    assert not missing, missing[:8]
    case = casefiles.Case(engine.Config(0x0003, 1, OFFSET_LITERALS))
    case.add_column(summaries_of(blocks), blocks)
    return case


# small

SMALL_LITERALS = [b"status=", b"WARN"]
SMALL_SURVIVORS = (3, 9, 17, 26, 33, 41, 50, 62)


def small_case():
    texts = logtext.log_blocks(77, len(SMALL_SURVIVORS), size=1024, required=SMALL_LITERALS)
    writer = logtext.LogWriter(78)
    blocks = []
    for index in range(BLOCKS):
        if index in SMALL_SURVIVORS:
            blocks.append(lz4.compress(texts[SMALL_SURVIVORS.index(index)]))
            continue
        text = ""
        target = writer.random.randrange(100, 900)
        while len(text) < target:
            text += writer.other_line()
        blocks.append(lz4.compress(text[:target].encode()))
    case = casefiles.Case(engine.Config(0x0A00, 1, SMALL_LITERALS))
    case.add_column(summaries_of(blocks), blocks)
    mask = survivors_of(case)[0]
    assert mask == sum(1 << b for b in SMALL_SURVIVORS), hex(mask)
    return case


# many

MANY_LITERALS = [b"ok"]
MANY_COLUMNS = 16


def many_case():
    # short blocks that all survive, since a 2-byte literal does not prune,
    # so that one search fetches over a thousand blocks
    rng = random.Random(5)
    case = casefiles.Case(engine.Config(0x0200, MANY_COLUMNS, MANY_LITERALS))
    for column in range(MANY_COLUMNS):
        blocks = [lz4.compress(filler(rng, rng.randrange(8, 60))) for _ in range(BLOCKS)]
        case.add_column(summaries_of(blocks), blocks)
    return case


# banks

BANK_LITERALS = [b"errno=5", b"retries=", b"vol=tank", b"page_in"]
BANK_PRUNED = (4, 11, 19, 26, 34, 42, 50, 58)
BANK_SURVIVORS = (0, 7, 15, 23, 31, 39, 46, 54, 63)
BANK_MISSING = b"o=5"


def bank_line(rng, errno):
    words = [filler(rng, rng.randrange(20, 60)).decode(), "errno=%d" % errno, "retries=%d" % rng.randrange(1, 9),
             "vol=tank%d" % rng.randrange(4), "page_in"]
    rng.shuffle(words)
    return " ".join(words).replace("\n", " ") + "\n"


def bank_block(rng, pruning):
    # Banks k and k+4 hash every trigram to bits in a fixed one-to-one relation,
    # so a summary made by the summary rule always prunes in both. The summary
    # of this block therefore gets the bit of "o=5" set in every bank but the
    # pruning one. It stays a superset of the rule's summary, as a summary
    # store may hold.
    bits = summary.trigram_hashes(BANK_MISSING)
    while True:
        data = "".join(bank_line(rng, rng.choice((0, 2, 4, 6, 11))) for _ in range(rng.randrange(2, 8))).encode()
        partitions = summary.block_summary(data)
        if not (partitions[pruning] >> bits[pruning]) & 1:
            break
    partitions = [p | ((bank != pruning) << bits[bank]) for bank, p in enumerate(partitions)]
    assert summary.passing_banks(partitions, BANK_LITERALS) == [bank != pruning for bank in range(summary.BANKS)]
    return data, partitions


def bank_column(rng):
    blocks = []
    summaries = []
    for index in range(BLOCKS):
        if index in BANK_PRUNED:
            data, partitions = bank_block(rng, BANK_PRUNED.index(index))
        elif index in BANK_SURVIVORS:
            data = "".join(bank_line(rng, rng.choice((5, 4))) for _ in range(rng.randrange(4, 12))).encode()
            data += b"errno=5 retries=1 vol=tank0 page_in\n"
            partitions = summary.block_summary(data)
        else:
            # without "errno=5" and pruned, so by banks k and k+4 together
            while True:
                data = "".join(bank_line(rng, 3) for _ in range(rng.randrange(1, 6))).encode()
                partitions = summary.block_summary(data)
                if not all(summary.passing_banks(partitions, BANK_LITERALS)):
                    break
        blocks.append(lz4.compress(data))
        summaries.append(partitions)
    return summaries, blocks


def banks_case():
    # two columns, so that the second column's load follows the first one's probe
    rng = random.Random(6)
    case = casefiles.Case(engine.Config(0x0B00, 2, BANK_LITERALS))
    for _ in range(2):
        case.add_column(*bank_column(rng))
    return case


def check_banks_case(case):
    # each bank alone prunes its own block, which holds hits of the other literals
    for summaries, blocks in zip(case.summaries, case.blocks):
        banks = summary.column_banks(summaries)
        mask = summary.probe(banks, BANK_LITERALS)
        assert mask == sum(1 << b for b in BANK_SURVIVORS), hex(mask)
        for bank, block in enumerate(BANK_PRUNED):
            assert summary.probe(banks, BANK_LITERALS, left_out=bank) == mask | (1 << block), bank
            assert engine.match_hits(lz4.decode(blocks[block])[0], BANK_LITERALS)


def main():
    parser = argparse.ArgumentParser(description="write the test cases")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    args = parser.parse_args()

    workload = workload_case()
    records, masks = write(args.out, "workload", workload)
    assert all(m == (1 << BLOCKS) - 1 for m in masks)
    workload_mix(workload)

    basic = basic_case()
    records, masks = write(args.out, "basic", basic)
    assert all(m != (1 << BLOCKS) - 1 for m in masks)
    assert all((masks[0] >> b) & 1 for b in (0, 2, 3, 5, 6, 7, 8, BLOCKS - 1))
    assert masks[1] == sum(1 << b for b in (0, 1, 31, 32, 62, 63))

    extra_texts = logtext.log_blocks(2000, 80)
    write(args.out, "malformed", malformed_case(extra_texts))
    write(args.out, "offsets", offsets_case())
    write(args.out, "small", small_case())
    records, masks = write(args.out, "many", many_case())
    assert all(m == (1 << BLOCKS) - 1 for m in masks)

    banks = banks_case()
    check_banks_case(banks)
    write(args.out, "banks", banks)

    folder = os.path.join(args.out, "bist")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "signature.hex"), "w") as handle:
        for lanes in (3, 4, 5):
            handle.write("%08x\n" % bist.signature(lanes))


if __name__ == "__main__":
    main()
