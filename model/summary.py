BANKS = 8
BLOCKS = 64
WORDS = 256
BEATS = 2 * WORDS
CONSTANTS = (0x5A, 0xC3, 0x96, 0x3C, 0xA5, 0x69, 0xF0, 0x0F)


def rotl8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def bank_hash(bank, trigram):
    b0, b1, b2 = trigram
    return (rotl8(b0, bank)
            ^ rotl8(b1, 3 * bank + 1)
            ^ rotl8(b2, 5 * bank + 2)
            ^ CONSTANTS[bank])


def trigram_hashes(trigram):
    return [bank_hash(bank, trigram) for bank in range(BANKS)]


def block_summary(data):
    partitions = [0] * BANKS
    seen = set()
    for i in range(len(data) - 2):
        trigram = bytes(data[i:i + 3])
        if trigram in seen:
            continue
        seen.add(trigram)
        for bank in range(BANKS):
            partitions[bank] |= 1 << bank_hash(bank, trigram)
    return partitions


def column_banks(summaries):
    banks = [[0] * WORDS for _ in range(BANKS)]
    for block, partitions in enumerate(summaries):
        for bank in range(BANKS):
            bits = partitions[bank]
            while bits:
                low = bits & -bits
                word = low.bit_length() - 1
                banks[bank][word] |= 1 << block
                bits ^= low
    return banks


def column_beats(summaries):
    banks = column_banks(summaries)
    beats = []
    for word in range(WORDS):
        for half in range(2):
            value = 0
            for k in range(4):
                value |= banks[4 * half + k][word] << (64 * k)
            beats.append(value)
    return beats


def beats_to_banks(beats):
    banks = [[0] * WORDS for _ in range(BANKS)]
    for beat, value in enumerate(beats):
        word, half = divmod(beat, 2)
        for k in range(4):
            banks[4 * half + k][word] = (value >> (64 * k)) & ((1 << 64) - 1)
    return banks


def literal_trigrams(literals):
    trigrams = []
    for literal in literals:
        for i in range(len(literal) - 2):
            trigrams.append(bytes(literal[i:i + 3]))
    return trigrams


def probe(banks, literals, left_out=None):
    # left_out names a bank that the AND skips, as a faulty probe unit would
    mask = (1 << BLOCKS) - 1
    for trigram in literal_trigrams(literals):
        for bank in range(BANKS):
            if bank != left_out:
                mask &= banks[bank][bank_hash(bank, trigram)]
    return mask


def passing_banks(partitions, literals):
    # the banks whose bits let one block through every trigram of the literals
    trigrams = literal_trigrams(literals)
    return [all((partitions[bank] >> bank_hash(bank, t)) & 1 for t in trigrams) for bank in range(BANKS)]
