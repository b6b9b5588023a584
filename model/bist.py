import sys

SEED = 0xFFFFFFFF
POLYNOMIAL = 0x00400007
ADDRESSES = 256
BANK_WIDTH = 64
HISTORY_WIDTH = 128
BANKS = 8


def misr_step(signature, slice_value):
    feedback = POLYNOMIAL if signature >> 31 else 0
    return (((signature << 1) & 0xFFFFFFFF) ^ feedback ^ slice_value) & 0xFFFFFFFF


def march_reads(width):
    # words read from a fault-free macro, in read order
    zeros = 0
    ones = (1 << width) - 1
    up = range(ADDRESSES)
    down = range(ADDRESSES - 1, -1, -1)
    reads = []
    memory = [None] * ADDRESSES
    elements = (
        (up, None, zeros),
        (up, zeros, ones),
        (up, ones, zeros),
        (down, zeros, ones),
        (down, ones, zeros),
        (up, zeros, None),
    )
    for order, expect, write in elements:
        for address in order:
            if expect is not None:
                reads.append(memory[address])
            if write is not None:
                memory[address] = write
    return reads


def fold(signature, words, width):
    for word in words:
        for part in range(width // 32):
            signature = misr_step(signature, (word >> (32 * part)) & 0xFFFFFFFF)
    return signature


def signature(lanes):
    value = SEED
    bank_reads = march_reads(BANK_WIDTH)
    history_reads = march_reads(HISTORY_WIDTH)
    for _ in range(BANKS):
        value = fold(value, bank_reads, BANK_WIDTH)
    for _ in range(lanes):
        value = fold(value, history_reads, HISTORY_WIDTH)
    return value


if __name__ == "__main__":
    for lanes in [int(x) for x in sys.argv[1:]] or [3, 4, 5]:
        print("LANES %d signature %08x" % (lanes, signature(lanes)))
