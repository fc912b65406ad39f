import math

from .lz import parse, cut_blocks, execute

MAGIC = 0x504D4344
STATE_LOW = 1 << 23
SCALE_BITS = 9
TOTAL = 1 << SCALE_BITS
WORD = 16
TABLE_WORDS = 64
LITERAL = 0
TOKEN = 1


def normalize(counts):
    total = sum(counts)
    if total == 0:
        return [TOTAL] + [0] * 255
    freq = [0] * 256
    for symbol, count in enumerate(counts):
        if count:
            freq[symbol] = max(1, round(count * TOTAL / total))

    # trim or pad where the coding cost changes least
    excess = sum(freq) - TOTAL
    while excess > 0:
        symbol = min((s for s in range(256) if freq[s] > 1),
                     key=lambda s: counts[s] * math.log(freq[s] / (freq[s] - 1)))
        freq[symbol] -= 1
        excess -= 1
    while excess < 0:
        symbol = max((s for s in range(256) if freq[s]),
                     key=lambda s: counts[s] * math.log((freq[s] + 1) / freq[s]))
        freq[symbol] += 1
        excess += 1
    return freq


def cumulative(freq):
    cum = [0] * 256
    running = 0
    for symbol in range(256):
        cum[symbol] = running
        running += freq[symbol]
    return cum


def stream_symbols(blocks):
    symbols = []
    starts = []
    for block in blocks:
        starts.append(len(symbols))
        symbols += [(TOKEN, value) for value in block.tokens]
        symbols += [(LITERAL, value) for value in block.literals]
    return symbols, starts


def rans_encode(symbols, lanes, freq, cum):
    # one coder per lane and state, each run backwards from the low bound
    renorm = [b""] * len(symbols)
    states = [[STATE_LOW] * 4 for _ in range(lanes)]
    for n in range(len(symbols) - 1, -1, -1):
        lane = n % lanes
        state = (n // lanes) % 4
        alphabet, value = symbols[n]
        f = freq[alphabet][value]
        if f == 0:
            raise ValueError("symbol %d of alphabet %d has no frequency" % (value, alphabet))
        x = states[lane][state]
        emitted = bytearray()
        while x >= f << 22:
            emitted.append(x & 0xFF)
            x >>= 8
        states[lane][state] = (x // f) * TOTAL + x % f + cum[alphabet][value]
        renorm[n] = bytes(reversed(emitted))
    return states, renorm


def lane_streams(blocks, lanes, states, renorm, starts, symbol_count):
    # byte order of each sub-stream and the bytes each lane takes per step
    data = [bytearray() for _ in range(lanes)]
    for lane in range(lanes):
        for value in states[lane]:
            data[lane] += value.to_bytes(4, "little")
    data[0] += blocks[0].header()

    steps = (symbol_count + lanes - 1) // lanes
    taken = []
    next_header = 1
    for step in range(steps):
        counts = [0] * lanes
        while next_header < len(blocks) and starts[next_header - 1] < (step + 1) * lanes:
            data[0] += blocks[next_header].header()
            counts[0] += 4
            next_header += 1
        for lane in range(lanes):
            n = step * lanes + lane
            if n < symbol_count:
                data[lane] += renorm[n]
                counts[lane] += len(renorm[n])
        taken.append(counts)
    return data, taken


def request_order(lanes, taken):
    order = []
    level = [0] * lanes
    for lane in range(lanes):
        order += [lane] * 3
        level[lane] = 3 * WORD - 16
    level[0] -= 4
    for step, counts in enumerate(taken):
        for lane in range(lanes):
            level[lane] -= counts[lane]
            if level[lane] < 0:
                raise AssertionError("lane %d short of bytes at step %d" % (lane, step))
        if step == len(taken) - 1:
            break
        for lane in range(lanes):
            if level[lane] < 32:
                order.append(lane)
                level[lane] += WORD
    return order


def encode_blocks(blocks, output_length, lanes=2, freq=None):
    symbols, starts = stream_symbols(blocks)
    if freq is None:
        counts = [[0] * 256, [0] * 256]
        for alphabet, value in symbols:
            counts[alphabet][value] += 1
        freq = [normalize(counts[LITERAL]), normalize(counts[TOKEN])]
    cum = [cumulative(freq[LITERAL]), cumulative(freq[TOKEN])]

    states, renorm = rans_encode(symbols, lanes, freq, cum)
    data, taken = lane_streams(blocks, lanes, states, renorm, starts, len(symbols))
    order = request_order(lanes, taken)

    out = bytearray()
    out += MAGIC.to_bytes(4, "little") + bytes([lanes, 0, 0, 0])
    out += output_length.to_bytes(4, "little") + bytes(4)
    for entry in range(256):
        out += freq[LITERAL][entry].to_bytes(2, "little") + freq[TOKEN][entry].to_bytes(2, "little")

    served = [0] * lanes
    for lane in order:
        start = served[lane] * WORD
        word = bytes(data[lane][start:start + WORD])
        out += word + bytes(WORD - len(word))
        served[lane] += 1
    for lane in range(lanes):
        if len(data[lane]) > served[lane] * WORD:
            raise AssertionError("lane %d has bytes past its last request" % lane)
    return bytes(out)


def encode(data, lanes=2, max_match=64, max_run=4096):
    sequences = parse(data, max_match)
    blocks = cut_blocks(sequences, max_run)
    if execute(sequences) != bytes(data):
        raise AssertionError("parse does not reproduce its input")
    return encode_blocks(blocks, len(data), lanes)
