from dataclasses import dataclass

from .decoder import decode
from .lz import (Block, Sequence, WINDOW, blocks_from_groups, cut_blocks, execute, parse,
                 sequence_tokens)
from .stream import encode_blocks

WORD = 16


@dataclass
class Case:
    name: str
    stream: bytes
    output: bytes
    code: int = 0
    expected_bytes: int = None
    in_length: int = None
    limit: int = None
    source_skew: int = 0
    read_error_word: int = None
    write_error: bool = False
    sequences: list = None
    note: str = ""

    def __post_init__(self):
        if self.in_length is None:
            self.in_length = len(self.stream)
        if self.limit is None:
            self.limit = len(self.output)
        if self.expected_bytes is None:
            self.expected_bytes = len(self.output) if self.code == 0 else 0


def vocabulary(rng, count=160):
    letters = b"abcdefghijklmnopqrstuvwxyz"
    return [bytes(rng.choice(letters) for _ in range(rng.randint(3, 9))) for _ in range(count)]


def asset_data(rng, size, words=None, weights=(22, 28, 20, 14, 14)):
    # records copied from anywhere in the window with small edits, new records,
    # names from a vocabulary, fills of short patterns and plain noise
    words = words or vocabulary(rng)
    out = bytearray()
    kinds = ("copy", "record", "text", "fill", "noise")
    while len(out) < size:
        kind = rng.choices(kinds, weights)[0]
        if kind == "copy" and len(out) >= 256:
            length = rng.randint(12, 64)
            distance = rng.randint(length, min(len(out), WINDOW))
            chunk = bytearray(out[len(out) - distance:len(out) - distance + length])
            for _ in range(rng.randint(0, 2)):
                chunk[rng.randrange(length)] = rng.randrange(256)
            out += chunk
        elif kind == "record":
            exponent = rng.choice((0x3F, 0x40, 0xBF, 0xC0))
            for _ in range(3):
                out += bytes([0, rng.randrange(256), rng.randrange(128, 256), exponent])
            out += rng.randrange(4096).to_bytes(4, "little")
        elif kind == "text":
            out += b"_".join(rng.choice(words[:rng.choice((40, 160))])
                             for _ in range(rng.randint(2, 5))) + b"\x00"
        elif kind == "fill":
            pattern = bytes(rng.randrange(256) for _ in range(rng.randint(1, 7)))
            length = rng.randint(12, 64)
            out += (pattern * (length // len(pattern) + 1))[:length]
        else:
            out += bytes(rng.randrange(256) for _ in range(rng.randint(4, 24)))
    return bytes(out[:size])


def incompressible(rng, size):
    # random bytes with no 4-byte string repeated inside the window
    out = bytearray()
    seen = {}
    while len(out) < size:
        out.append(rng.randrange(256))
        if len(out) >= 4:
            key = bytes(out[-4:])
            position = len(out) - 4
            if key in seen and position - seen[key] <= WINDOW:
                out.pop()
                continue
            seen[key] = position
    return bytes(out)


def shaped_sequences(rng, token_bytes, position, literal_max=6, offset_max=WINDOW):
    # sequences whose token bytes add up to exactly token_bytes (3 or 4 each)
    long_count = token_bytes % 3
    if token_bytes < 4 * long_count or token_bytes < 3:
        raise ValueError("cannot reach %d token bytes" % token_bytes)
    short_count = (token_bytes - 4 * long_count) // 3
    shapes = [4] * long_count + [3] * short_count
    rng.shuffle(shapes)
    sequences = []
    for shape in shapes:
        literals = bytes(rng.randrange(256) for _ in range(rng.randint(0 if position else 1, literal_max)))
        position += len(literals)
        length = rng.randint(19, 64) if shape == 4 else rng.randint(4, 18)
        offset = rng.randint(1, min(position, offset_max))
        sequences.append(Sequence(literals, offset, length))
        position += length
    return sequences


def good_case(name, data, lanes, max_run=4096, note=""):
    sequences = parse(data)
    blocks = cut_blocks(sequences, max_run)
    return finish(name, blocks, data, lanes, sequences=sequences, note=note)


def sequence_case(name, sequences, lanes, max_run=4096, note=""):
    data = execute(sequences)
    blocks = cut_blocks(sequences, max_run)
    return finish(name, blocks, data, lanes, sequences=sequences, note=note)


def group_case(name, groups, lanes, note=""):
    sequences = [sequence for group in groups for sequence in group]
    data = execute(sequences)
    blocks = blocks_from_groups(groups)
    return finish(name, blocks, data, lanes, sequences=sequences, note=note)


def finish(name, blocks, data, lanes, sequences=None, note=""):
    stream = encode_blocks(blocks, len(data), lanes)
    result = decode(stream, lanes)
    if result.code != 0 or result.output != data:
        raise AssertionError("%s: round trip gives code %d (%s)" % (name, result.code, result.reason))
    return Case(name, stream, data, sequences=sequences, note=note)


def common_prefix(first, second):
    length = min(len(first), len(second))
    for index in range(length):
        if first[index] != second[index]:
            return index
    return length


def correct_prefix(case, lanes, available=None):
    if case.code in (1, 2, 9, 13):
        return 0
    result = decode(case.stream, lanes, case.in_length // WORD, case.limit,
                    lenient=True, available=available)
    return min(common_prefix(result.output, case.output), case.limit)


def check_fault(case, lanes):
    result = decode(case.stream, lanes, case.in_length // WORD, case.limit)
    if result.code != case.code:
        raise AssertionError("%s: code %d (%s), not %d" % (case.name, result.code, result.reason, case.code))
    return result


# single faults in good streams

def regroup(sequences, max_tokens=60):
    groups = [[]]
    used = 0
    for sequence in sequences:
        size = len(sequence_tokens(sequence))
        if groups[-1] and used + size > max_tokens:
            groups.append([])
            used = 0
        groups[-1].append(sequence)
        used += size
    return groups


def retag(case, name, code, note, **fields):
    return Case(name, fields.pop("stream", case.stream), case.output, code,
                sequences=case.sequences, note=note, **fields)


def bad_magic(case, lanes):
    stream = bytearray(case.stream)
    stream[0] ^= 0x01
    return retag(case, "bad_magic", 1, "magic byte 0 flipped", stream=bytes(stream))


def bad_lanes(case, lanes):
    stream = bytearray(case.stream)
    stream[4] = lanes % 3 + 1
    return retag(case, "bad_lanes", 1, "lane count %d" % stream[4], stream=bytes(stream))


def bad_table(case, lanes):
    stream = bytearray(case.stream)
    entry = 200
    offset = WORD * (1 + entry // 4) + 4 * (entry % 4) + 2
    value = int.from_bytes(stream[offset:offset + 2], "little") + 1
    stream[offset:offset + 2] = value.to_bytes(2, "little")
    return retag(case, "bad_table", 2, "token table sums to 513", stream=bytes(stream))


def token_cap(case, lanes, rng, index=2):
    groups = regroup(case.sequences)
    before = [s for group in groups[:index] for s in group]
    position = len(execute(before))
    special = shaped_sequences(rng, 65, position)
    after = [s for group in groups[index:] for s in group]
    sequences = before + special + after
    try:
        output = execute(sequences)
    except ValueError:
        raise AssertionError("token_cap: offsets after the inserted block")
    blocks = blocks_from_groups(groups[:index], check=True)
    for block in blocks:
        block.last = False
    tokens = b"".join(sequence_tokens(s) for s in special)
    blocks.append(Block(tokens, b"".join(s.literals for s in special)))
    blocks += blocks_from_groups(regroup(after))
    stream = encode_blocks(blocks, len(output), lanes)
    return Case("token_cap", stream, output, 3, sequences=sequences,
                note="block %d holds 65 token symbols" % index)


def cut_sequence(case, lanes, index=2):
    groups = regroup(case.sequences)
    blocks = blocks_from_groups(groups)
    block = blocks[index]
    block.tokens = block.tokens + bytes([0x05, 0x40])
    stream = encode_blocks(blocks, len(case.output), lanes)
    return retag(case, "cut_sequence", 3, "block %d token bytes end after an offset's low byte" % index,
                 stream=stream)


def literal_count(case, lanes, rng, index=2):
    groups = regroup(case.sequences)
    blocks = blocks_from_groups(groups)
    block = blocks[index]
    block.literals = block.literals + bytes([rng.randrange(256)])
    stream = encode_blocks(blocks, len(case.output), lanes)
    return retag(case, "literal_count", 4, "block %d literal count one above its runs" % index,
                 stream=stream)


def bad_offset(case, lanes, zero, index=1):
    groups = regroup(case.sequences)
    position = sum(len(s.literals) + s.length for group in groups[:index] for s in group)
    group = groups[index]
    for number, sequence in enumerate(group):
        position += len(sequence.literals)
        if not sequence.literal_only and position < WINDOW:
            break
        position += sequence.length
    else:
        raise AssertionError("bad_offset: no match in block %d" % index)
    offset = 0 if zero else position + 1
    group[number] = Sequence(sequence.literals, offset, sequence.length)
    blocks = blocks_from_groups(groups)
    stream = encode_blocks(blocks, len(case.output), lanes)
    name = "offset_zero" if zero else "offset_before_start"
    note = "offset %d at output byte %d" % (offset, position)
    return retag(case, name, 5, note, stream=stream)


def final_state(case, lanes):
    # move the last renormalization byte of one state by a small step: the
    # symbols after it stay the same but the state no longer returns to 2^23
    trace = []
    decode(case.stream, lanes, trace=trace)
    last = {}
    for n, lane, state, position in trace:
        last[(lane, state)] = (n, position)
    candidates = sorted(last.values(), reverse=True)
    for n, position in candidates:
        for step in (1, -1, 2, -2, 3, -3):
            value = case.stream[position] + step
            if not 0 <= value <= 255:
                continue
            stream = bytearray(case.stream)
            stream[position] = value
            result = decode(bytes(stream), lanes)
            if result.code == 6 and result.output == case.output:
                where = "initial state" if n < 0 else "renormalization byte of symbol %d" % n
                return retag(case, "final_state", 6, "%s at stream byte %d moved by %d" % (where, position, step),
                             stream=bytes(stream))
    raise AssertionError("final_state: no single-byte change gives code 6 alone")


def input_short(case, lanes):
    return retag(case, "input_short", 7, "input length one word short", in_length=len(case.stream) - WORD)


def input_long(case, lanes, rng):
    stream = case.stream + bytes(rng.randrange(256) for _ in range(2 * WORD))
    return retag(case, "input_long", 8, "two words after the last request", stream=stream)


def limit_low(case, lanes):
    return retag(case, "limit_low", 9, "limit one byte below the output length", limit=len(case.output) - 1)


def length_field(case, lanes):
    stream = bytearray(case.stream)
    size = len(case.output) + 16
    stream[8:12] = size.to_bytes(4, "little")
    return retag(case, "length_field", 10, "header output length 16 bytes above the decoded length",
                 stream=bytes(stream), limit=size)


def read_error(case, lanes, word):
    return retag(case, "read_error", 11, "read error on the beat of word %d" % word, read_error_word=word)


def write_error(case, lanes):
    return retag(case, "write_error", 12, "write error on the first write burst", write_error=True)


def misaligned(case, lanes):
    return retag(case, "misaligned", 13, "source 32 bytes past a 128-byte boundary", source_skew=32)
