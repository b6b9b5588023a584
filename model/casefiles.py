import os

from . import engine
from . import summary

CONFIG_WORDS = 17


def _write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def _read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


class Case:

    def __init__(self, config):
        self.config = config
        self.summaries = []
        self.blocks = []

    def add_column(self, summaries, blocks):
        if len(summaries) != summary.BLOCKS or len(blocks) != summary.BLOCKS:
            raise ValueError("a column holds 64 blocks")
        self.summaries.append(summaries)
        self.blocks.append([bytes(b) for b in blocks])

    def run(self):
        beats = [summary.column_beats(s) for s in self.summaries]
        return engine.search(self.config, lambda i: beats[i], lambda i, b: self.blocks[i][b])


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    records, survivors, decoded_total = case.run()
    config = case.config

    summary_lines = []
    for partitions in case.summaries:
        summary_lines += ["%064x" % beat for beat in summary.column_beats(partitions)]

    table = []
    byte_lines = []
    for column in case.blocks:
        for block in column:
            decoded, _ = engine.lz4.decode(block)
            table.append("%08x%08x%08x" % (len(decoded), len(byte_lines), len(block)))
            byte_lines += ["%02x" % b for b in block]

    words = [config.column_first, config.column_count, config.lit_len()] + config.lit_words()
    words += [len(records), len(table), len(byte_lines), len(case.summaries), decoded_total]
    words += [engine.blocks_fetched(survivors)]
    assert len(words) == CONFIG_WORDS

    _write_lines(os.path.join(folder, "config.hex"), ["%08x" % w for w in words])
    _write_lines(os.path.join(folder, "summary.hex"), summary_lines)
    _write_lines(os.path.join(folder, "blocks.hex"), table)
    _write_lines(os.path.join(folder, "bytes.hex"), byte_lines)
    _write_lines(os.path.join(folder, "expected.hex"), ["%016x" % r for r in records])
    return records, survivors, decoded_total


def read_case(folder):
    words = _read_words(os.path.join(folder, "config.hex"))
    config = engine.Config.from_registers(words[0], words[1], words[2], words[3:11])
    beats = _read_words(os.path.join(folder, "summary.hex"))
    table = _read_words(os.path.join(folder, "blocks.hex"))
    data = bytes(_read_words(os.path.join(folder, "bytes.hex")))
    expected = _read_words(os.path.join(folder, "expected.hex"))

    columns = words[14]
    assert len(beats) == summary.BEATS * columns, "summary.hex length"
    assert len(table) == words[12] == summary.BLOCKS * columns, "blocks.hex length"
    assert len(data) == words[13], "bytes.hex length"
    assert len(expected) == words[11], "expected.hex length"

    column_beats = [beats[summary.BEATS * i:summary.BEATS * (i + 1)] for i in range(columns)]
    blocks = []
    for line in table:
        start = (line >> 32) & 0xFFFFFFFF
        length = line & 0xFFFFFFFF
        blocks.append(data[start:start + length])
    return {
        "words": words,
        "config": config,
        "beats": column_beats,
        "table": table,
        "blocks": blocks,
        "expected": expected,
    }


def recompute(folder):
    case = read_case(folder)
    records, survivors, decoded_total = engine.search(
        case["config"],
        lambda i: case["beats"][i],
        lambda i, b: case["blocks"][summary.BLOCKS * i + b])
    return case, records, survivors, decoded_total
