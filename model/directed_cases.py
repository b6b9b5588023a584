import argparse
import os

from . import casefiles
from . import engine
from . import logtext
from . import lz4
from . import summary

ALL_ONES = [(1 << 256) - 1] * summary.BANKS
NONE = [0] * summary.BANKS
LITERALS = [b"#hit"]

# what the lane checker must see in a block, as bits
PLAIN = 0
HELD_END = 1
CUT_MATCH = 2
OFFSET_ERROR = 4

# A held block has one hit in each of its last groups, and hit_ready is held low
# from its first hit entry. The matcher then fills while the copy engine can still
# complete up to three groups, so the count sets where the block stops. On the
# RTL of release 1.0.1 counts of 9 to 12 stop it at its end command.
HELD_GROUPS = 10
HOLD_CYCLES = 400

# the head of a block in front of the far match: 13 literal bytes, then a near copy of them
HEAD_LITERALS = b"0123456789ABC"
HEAD_LENGTH = 183
HEAD_SIZE = len(HEAD_LITERALS) + HEAD_LENGTH


class Texts:

    def __init__(self, seed):
        self.writer = logtext.LogWriter(seed)

    def next(self, size):
        text = ""
        while len(text) < size:
            text += self.writer.line()
        return text[:size].encode()


class Lane:

    def __init__(self, column):
        self.column = column
        self.blocks = []
        self.plan = []

    def add(self, block, hold=0, situation=PLAIN):
        self.blocks.append(block)
        self.plan.append((hold, situation))

    def case(self):
        assert len(self.blocks) <= summary.BLOCKS
        count = len(self.blocks)
        blocks = self.blocks + [b""] * (summary.BLOCKS - count)
        summaries = [ALL_ONES] * count + [NONE] * (summary.BLOCKS - count)
        case = casefiles.Case(engine.Config(self.column, 1, LITERALS))
        case.add_column(summaries, blocks)
        return case


def with_hits(text, positions):
    text = bytearray(text)
    for position in positions:
        text[position:position + 4] = b"#hit"
    return bytes(text)


def held_tail(text, last_group):
    # hits from HELD_GROUPS groups before the end up to last_group
    first_group = (len(text) + 7) // 8 - HELD_GROUPS
    text = with_hits(text, [8 * g + 2 for g in range(first_group, last_group + 1)])
    assert text.count(b"#hit") == last_group + 1 - first_group
    return text


def held_block(texts, size=4000):
    return lz4.compress(held_tail(texts.next(size), size // 8 - 1))


def head_sequences():
    return [(HEAD_LITERALS, len(HEAD_LITERALS), HEAD_LENGTH)]


def headed_block(texts, far_offset, far_length, size):
    # a far match right behind the head, then log text
    sequences = head_sequences() + [(b"", far_offset, far_length)]
    tail = with_hits(texts.next(size), [size // 2])
    tail_sequences, last = lz4.parse_sequences(tail)
    block = lz4.encode_sequences(sequences + tail_sequences, last)
    decoded, error = lz4.decode(block)
    assert error == lz4.ERROR_NONE and len(decoded) == HEAD_SIZE + far_length + size
    return block


def good_block(texts, size=3000):
    # source words 0 and 1 of the new block, read before anything else of it
    return headed_block(texts, 190, 24, size)


def error_block(texts, offset):
    # The match at byte 196 is bad. An offset of 300 points at word 249 of the
    # held block before, which that block has written.
    sequences = head_sequences() + [(b"", offset, 20)]
    block = lz4.encode_sequences(sequences, b"") + lz4.compress(texts.next(1500))
    expected = lz4.ERROR_OFFSET_ZERO if offset == 0 else lz4.ERROR_OFFSET_FAR
    assert lz4.decode(block) == ((HEAD_LITERALS * 16)[:HEAD_SIZE], expected)
    return block


def cut_block(texts, in_word, length, held=False):
    # The last match reaches past the block limit of 4096 with 6 bytes of room,
    # and its source starts at byte in_word of a 16-byte word. Bytes past the match
    # are never decoded. A held block has its hits up to the group before the match's.
    text = texts.next(4090)
    if held:
        text = held_tail(text, 4096 // 8 - 2)
    sequences, last = lz4.parse_sequences(text[:4090 - 24])
    literals = last + text[4090 - 24:]
    position = 4090 - 24 - len(last) + len(literals)
    assert position == 4090
    source = 16 * 200 + in_word
    block = lz4.encode_sequences(sequences + [(literals, position - source, length)], b"status=200")
    decoded, error = lz4.decode(block)
    assert error == lz4.ERROR_OVERFLOW and len(decoded) == 4096
    assert position - source > 128 and length > 6
    return block


def held_end_case():
    # block 1 copies its words 3 and 4 while the end of block 0 waits with 250 words written
    texts = Texts(501)
    lane = Lane(0x0D01)
    lane.add(held_block(texts), HOLD_CYCLES, HELD_END)
    lane.add(headed_block(texts, 144, 20, 2500))
    lane.add(good_block(texts))
    return lane


def cut_match_case():
    texts = Texts(502)
    lane = Lane(0x0D02)
    lane.add(cut_block(texts, 2, 60), 0, CUT_MATCH)
    lane.add(good_block(texts))
    lane.add(cut_block(texts, 12, 300, held=True), HOLD_CYCLES, CUT_MATCH | HELD_END)
    lane.add(good_block(texts))
    return lane


def bad_offsets_case():
    # each error block waits behind a held block, as block 1 of held_end does
    texts = Texts(503)
    lane = Lane(0x0D03)
    lane.add(held_block(texts), HOLD_CYCLES)
    lane.add(error_block(texts, 0), 0, OFFSET_ERROR)
    lane.add(good_block(texts))
    lane.add(held_block(texts), HOLD_CYCLES)
    lane.add(error_block(texts, 300), 0, OFFSET_ERROR)
    lane.add(good_block(texts))
    return lane


CASES = {
    "held_end": held_end_case,
    "cut_match": cut_match_case,
    "bad_offsets": bad_offsets_case,
}


def write_lane_files(folder, lane):
    plan_lines = []
    stream_lines = []
    for index, (block, (hold, situation)) in enumerate(zip(lane.blocks, lane.plan)):
        decoded, error = lz4.decode(block)
        plan_lines.append("%02x %04x %x %04x %x" % (index, len(decoded), error, hold, situation))
        stream_lines += ["%02x" % b for b in decoded]
    with open(os.path.join(folder, "lane.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in plan_lines))
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in stream_lines))


def main():
    parser = argparse.ArgumentParser(description="write the directed lane cases")
    parser.add_argument("--out", default=os.path.join("tests", "directed"))
    args = parser.parse_args()
    for name, build in CASES.items():
        lane = build()
        folder = os.path.join(args.out, name)
        records, masks, decoded_total = casefiles.write_case(folder, lane.case())
        assert masks == [(1 << len(lane.blocks)) - 1], name
        write_lane_files(folder, lane)
        hits = sum(1 for r in records if r >> 62 == engine.KIND_HIT)
        errors = sum(1 for r in records if r >> 62 == engine.KIND_ERROR)
        print("%-12s blocks %d records %d hits %d errors %d decoded %d" % (
            name, len(lane.blocks), len(records), hits, errors, decoded_total))


if __name__ == "__main__":
    main()
