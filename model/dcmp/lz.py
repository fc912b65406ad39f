from dataclasses import dataclass

WINDOW = 8192
MIN_MATCH = 4
MAX_TOKENS = 64
MIN_BLOCK_SYMBOLS = 16

# longest literal run of one sequence whose token bytes still fit in a block
MAX_LITERAL_RUN = 15 + 255 * 62 + 254


@dataclass
class Sequence:
    literals: bytes
    offset: int = 0
    length: int = 0

    @property
    def literal_only(self):
        return self.length == 0


@dataclass
class Block:
    tokens: bytes
    literals: bytes
    last: bool = False
    token_count: int = None
    literal_count: int = None

    def header(self):
        tokens = len(self.tokens) if self.token_count is None else self.token_count
        literals = len(self.literals) if self.literal_count is None else self.literal_count
        return bytes([tokens & 0xFF, literals & 0xFF, (literals >> 8) & 0xFF, int(self.last)])


def extension(count):
    out = bytearray()
    count -= 15
    while count >= 255:
        out.append(255)
        count -= 255
    out.append(count)
    return bytes(out)


def sequence_tokens(sequence):
    literal_count = len(sequence.literals)
    literal_code = min(literal_count, 15)
    out = bytearray()
    if sequence.literal_only:
        out.append(literal_code << 4)
        if literal_code == 15:
            out += extension(literal_count)
        return bytes(out)

    match_code = sequence.length - MIN_MATCH
    if match_code < 0:
        raise ValueError("match shorter than %d bytes" % MIN_MATCH)
    out.append(literal_code << 4 | min(match_code, 15))
    if literal_code == 15:
        out += extension(literal_count)
    out += (sequence.offset & 0xFFFF).to_bytes(2, "little")
    if match_code >= 15:
        out += extension(match_code)
    return bytes(out)


def execute(sequences):
    out = bytearray()
    for sequence in sequences:
        out += sequence.literals
        if sequence.literal_only:
            continue
        if not 1 <= sequence.offset <= min(WINDOW, len(out)):
            raise ValueError("offset %d at output %d" % (sequence.offset, len(out)))
        start = len(out) - sequence.offset
        for index in range(sequence.length):
            out.append(out[start + index])
    return bytes(out)


def parse(data, max_match=64, chain_depth=48):
    # greedy hash-chain parse with the window and the match cap
    data = bytes(data)
    size = len(data)
    head = {}
    previous = [-1] * size
    sequences = []
    literal_start = 0
    position = 0

    def insert(index):
        if index + MIN_MATCH <= size:
            key = data[index:index + MIN_MATCH]
            previous[index] = head.get(key, -1)
            head[key] = index

    while position < size:
        best_length = 0
        best_offset = 0
        if position + MIN_MATCH <= size:
            candidate = head.get(data[position:position + MIN_MATCH], -1)
            depth = 0
            limit = min(max_match, size - position)
            while candidate >= 0 and position - candidate <= WINDOW and depth < chain_depth:
                length = MIN_MATCH
                while length < limit and data[candidate + length] == data[position + length]:
                    length += 1
                if length > best_length:
                    best_length = length
                    best_offset = position - candidate
                    if length == limit:
                        break
                candidate = previous[candidate]
                depth += 1

        if best_length >= MIN_MATCH:
            sequences.append(Sequence(data[literal_start:position], best_offset, best_length))
            for index in range(position, position + best_length):
                insert(index)
            position += best_length
            literal_start = position
        else:
            insert(position)
            position += 1

    if literal_start < size:
        sequences.append(Sequence(data[literal_start:]))
    return sequences


def split_runs(sequences, max_run=4096):
    # a literal-only piece closes its block, so a long run is cut into such pieces
    out = []
    for sequence in sequences:
        literals = sequence.literals
        while True:
            whole = Sequence(literals, sequence.offset, sequence.length)
            if len(literals) <= max_run and len(sequence_tokens(whole)) <= MAX_TOKENS:
                out.append(whole)
                break
            piece = min(max_run, len(literals))
            out.append(Sequence(literals[:piece]))
            literals = literals[piece:]
            if not literals and sequence.literal_only:
                break
    return out


def cut_blocks(sequences, max_run=4096):
    # blocks of whole sequences
    groups = []
    current = []
    used = 0
    for sequence in split_runs(sequences, max_run):
        size = len(sequence_tokens(sequence))
        if current and used + size > MAX_TOKENS:
            groups.append(current)
            current = []
            used = 0
        current.append(sequence)
        used += size
        if sequence.literal_only:
            groups.append(current)
            current = []
            used = 0
    if current:
        groups.append(current)
    return blocks_from_groups(groups)


def blocks_from_groups(groups, check=True):
    blocks = []
    for index, group in enumerate(groups):
        tokens = b"".join(sequence_tokens(sequence) for sequence in group)
        literals = b"".join(sequence.literals for sequence in group)
        last = index == len(groups) - 1
        if check:
            if any(sequence.literal_only for sequence in group[:-1]):
                raise ValueError("block %d: literal-only sequence before the end" % index)
            if not 1 <= len(tokens) <= MAX_TOKENS:
                raise ValueError("block %d: %d token bytes" % (index, len(tokens)))
            if not last and len(tokens) + len(literals) < MIN_BLOCK_SYMBOLS:
                raise ValueError("block %d: %d symbols" % (index, len(tokens) + len(literals)))
            if len(literals) > 0xFFFF:
                raise ValueError("block %d: %d literals" % (index, len(literals)))
        blocks.append(Block(tokens, literals, last))
    return blocks
