from . import lz4
from . import summary

KIND_HIT = 0
KIND_ERROR = 1
KIND_END = 2
BLOCKS = summary.BLOCKS


def hit_record(column, block, offset, literal):
    return (KIND_HIT << 62) | (column << 46) | (block << 40) | (offset << 28) | (literal << 26)


def error_record(column, block, decoded, code):
    # the count field is 12 bits wide, so a count of 4096 reads as 0
    return (KIND_ERROR << 62) | (column << 46) | (block << 40) | ((decoded % 4096) << 28) | code


def end_record(hits, block_error=False, aborted=False):
    return (KIND_END << 62) | (int(aborted) << 33) | (int(block_error) << 32) | (hits & 0xFFFFFFFF)


def describe(record):
    kind = record >> 62
    column = (record >> 46) & 0xFFFF
    block = (record >> 40) & 0x3F
    field = (record >> 28) & 0xFFF
    if kind == KIND_HIT:
        return "hit column %d block %d offset %d literal %d" % (
            column, block, field, (record >> 26) & 3)
    if kind == KIND_ERROR:
        return "error column %d block %d decoded %d code %d" % (column, block, field, record & 0xF)
    if kind == KIND_END:
        return "end hits %d block_error %d aborted %d" % (
            record & 0xFFFFFFFF, (record >> 32) & 1, (record >> 33) & 1)
    return "unknown kind 3 (%016x)" % record


class Config:

    def __init__(self, column_first=0, column_count=1, literals=()):
        self.column_first = column_first
        self.column_count = column_count
        self.literals = [bytes(x) for x in literals] + [b""] * (4 - len(literals))
        for literal in self.literals:
            if len(literal) > 8:
                raise ValueError("literal longer than 8 bytes")

    def lit_len(self):
        value = 0
        for k, literal in enumerate(self.literals):
            value |= len(literal) << (4 * k)
        return value

    def lit_words(self):
        words = []
        for literal in self.literals:
            padded = literal + bytes(8 - len(literal))
            words.append(int.from_bytes(padded[0:4], "little"))
            words.append(int.from_bytes(padded[4:8], "little"))
        return words

    @classmethod
    def from_registers(cls, column_first, column_count, lit_len, lit_words):
        literals = []
        for k in range(4):
            length = min((lit_len >> (4 * k)) & 0xF, 8)
            raw = lit_words[2 * k].to_bytes(4, "little") + lit_words[2 * k + 1].to_bytes(4, "little")
            literals.append(raw[:length])
        return cls(column_first, column_count, literals)


def match_hits(data, literals):
    # (offset, literal) pairs in record order
    hits = []
    for offset in range(len(data)):
        for index, literal in enumerate(literals):
            if literal and data[offset:offset + len(literal)] == literal:
                hits.append((offset, index))
    return hits


def block_records(column, block, compressed, literals):
    decoded, error = lz4.decode(compressed)
    records = [hit_record(column, block, offset, index) for offset, index in match_hits(decoded, literals)]
    if error:
        records.append(error_record(column, block, len(decoded), error))
    return records, decoded, error


def blocks_fetched(survivors):
    # the first chunk of every surviving block is requested once
    return sum(bin(mask).count("1") for mask in survivors)


def search(config, beats_of_column, block_of):
    # beats_of_column(i) gives the summary beats of column column_first + i and
    # block_of(i, b) the compressed bytes of its block b
    records = []
    hits = 0
    block_error = False
    survivors = []
    decoded_total = 0
    for i in range(config.column_count):
        column = (config.column_first + i) & 0xFFFF
        banks = summary.beats_to_banks(beats_of_column(i))
        mask = summary.probe(banks, config.literals)
        survivors.append(mask)
        for block in range(BLOCKS):
            if not (mask >> block) & 1:
                continue
            block_list, decoded, error = block_records(column, block, block_of(i, block), config.literals)
            records += block_list
            hits += sum(1 for r in block_list if r >> 62 == KIND_HIT)
            block_error |= bool(error)
            decoded_total += len(decoded)
    records.append(end_record(hits, block_error))
    return records, survivors, decoded_total
