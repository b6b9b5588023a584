BLOCK_LIMIT = 4096
MIN_MATCH = 4
LAST_LITERALS = 5
MATCH_LIMIT = 12
MAX_OFFSET = 65535
HASH_BITS = 12
CHAIN_DEPTH = 64

ERROR_NONE = 0
ERROR_OFFSET_ZERO = 1
ERROR_OFFSET_FAR = 2
ERROR_OVERFLOW = 3
ERROR_TRUNCATED = 4


def _length_bytes(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return out


def encode_sequence(literals, offset=None, match_length=0):
    # offset None gives the closing literal-only sequence
    literal_count = len(literals)
    match_code = match_length - MIN_MATCH if offset is not None else 0
    token = (min(literal_count, 15) << 4) | min(match_code, 15)
    out = bytearray([token])
    if literal_count >= 15:
        out += _length_bytes(literal_count - 15)
    out += literals
    if offset is not None:
        out += bytes([offset & 0xFF, offset >> 8])
        if match_code >= 15:
            out += _length_bytes(match_code - 15)
    return out


def encode_sequences(sequences, last_literals=b""):
    out = bytearray()
    for literals, offset, match_length in sequences:
        out += encode_sequence(literals, offset, match_length)
    out += encode_sequence(last_literals)
    return bytes(out)


def _hash4(data, i):
    value = data[i] | data[i + 1] << 8 | data[i + 2] << 16 | data[i + 3] << 24
    return ((value * 2654435761) & 0xFFFFFFFF) >> (32 - HASH_BITS)


def parse_sequences(data):
    n = len(data)
    sequences = []
    head = {}
    chain = {}
    anchor = 0
    i = 0
    match_start_limit = n - MATCH_LIMIT
    match_end_limit = n - LAST_LITERALS

    def insert(position):
        key = _hash4(data, position)
        chain[position] = head.get(key)
        head[key] = position

    while i <= match_start_limit:
        key = _hash4(data, i)
        candidate = head.get(key)
        best_length = 0
        best_offset = 0
        depth = 0
        while candidate is not None and depth < CHAIN_DEPTH and i - candidate <= MAX_OFFSET:
            length = 0
            while i + length < match_end_limit and data[candidate + length] == data[i + length]:
                length += 1
            if length > best_length:
                best_length = length
                best_offset = i - candidate
            candidate = chain.get(candidate)
            depth += 1
        insert(i)
        if best_length < MIN_MATCH:
            i += 1
            continue
        sequences.append((bytes(data[anchor:i]), best_offset, best_length))
        for position in range(i + 1, min(i + best_length, match_start_limit + 1)):
            insert(position)
        i += best_length
        anchor = i
    return sequences, bytes(data[anchor:])


def compress(data):
    sequences, last = parse_sequences(bytes(data))
    return encode_sequences(sequences, last)


def decode(block, limit=BLOCK_LIMIT):
    # bytes are produced one at a time in input order, so a malformed block keeps
    # everything decoded before its error
    out = bytearray()
    n = len(block)
    pos = 0
    if n == 0:
        return bytes(out), ERROR_NONE

    while True:
        if pos >= n:
            return bytes(out), ERROR_TRUNCATED
        token = block[pos]
        pos += 1

        literal_count = token >> 4
        if literal_count == 15:
            while True:
                if pos >= n:
                    return bytes(out), ERROR_TRUNCATED
                extra = block[pos]
                pos += 1
                literal_count += extra
                if extra != 255:
                    break
        for _ in range(literal_count):
            if len(out) >= limit:
                return bytes(out), ERROR_OVERFLOW
            if pos >= n:
                return bytes(out), ERROR_TRUNCATED
            out.append(block[pos])
            pos += 1

        if pos == n:
            return bytes(out), ERROR_NONE
        if pos + 1 == n:
            return bytes(out), ERROR_TRUNCATED
        offset = block[pos] | block[pos + 1] << 8
        pos += 2
        if offset == 0:
            return bytes(out), ERROR_OFFSET_ZERO
        if offset > len(out):
            return bytes(out), ERROR_OFFSET_FAR

        match_length = token & 15
        if match_length == 15:
            while True:
                if pos >= n:
                    return bytes(out), ERROR_TRUNCATED
                extra = block[pos]
                pos += 1
                match_length += extra
                if extra != 255:
                    break
        match_length += MIN_MATCH
        for _ in range(match_length):
            if len(out) >= limit:
                return bytes(out), ERROR_OVERFLOW
            out.append(out[-offset])


def sequence_stats(block):
    literal_runs = []
    match_lengths = []
    offsets = []
    pos = 0
    n = len(block)
    while pos < n:
        token = block[pos]
        pos += 1
        literal_count = token >> 4
        if literal_count == 15:
            while True:
                extra = block[pos]
                pos += 1
                literal_count += extra
                if extra != 255:
                    break
        pos += literal_count
        literal_runs.append(literal_count)
        if pos >= n:
            break
        offsets.append(block[pos] | block[pos + 1] << 8)
        pos += 2
        match_length = token & 15
        if match_length == 15:
            while True:
                extra = block[pos]
                pos += 1
                match_length += extra
                if extra != 255:
                    break
        match_lengths.append(match_length + MIN_MATCH)
    return literal_runs, match_lengths, offsets
