from collections import deque
from dataclasses import dataclass, field

MAGIC = 0x504D4344
STATE_LOW = 1 << 23
WORD = 16
WINDOW = 8192
REQUEST_LEVEL = 32
LEVEL_LOW = 32
LEVEL_HIGH = 48
LITERAL = 0
TOKEN = 1


class End(Exception):
    def __init__(self, code, reason):
        super().__init__(reason)
        self.code = code
        self.reason = reason


class Stop(Exception):
    pass


@dataclass
class Result:
    code: int
    output: bytes
    reason: str = ""
    steps: int = 0
    symbols: int = 0
    words: int = 0
    blocks: int = 0
    level_low: list = field(default_factory=list)
    level_high: list = field(default_factory=list)


@dataclass
class BlockHeader:
    start: int
    tokens: int
    literals: int
    last: bool

    @property
    def end(self):
        return self.start + self.tokens + self.literals


class Back:
    # token sequencer and copy engine
    def __init__(self, decoder, size, limit):
        self.decoder = decoder
        self.size = size
        self.limit = limit
        self.output = bytearray()
        self.block = None
        self.tokens = bytearray()
        self.sequences = None
        self.literals = deque()
        self.index = 0
        self.copied = 0
        self.final = False

    def start_block(self, header):
        if self.sequences is not None and self.index < len(self.sequences):
            if not self.decoder.lenient:
                raise AssertionError("block ended with sequences left")
            raise Stop()
        if self.final:
            raise Stop()
        self.block = header
        self.tokens = bytearray()
        self.sequences = None
        self.literals.clear()
        self.index = 0
        self.copied = 0
        if header.tokens == 0:
            self.parse()

    def symbol(self, alphabet, value, header):
        if header is not self.block:
            self.start_block(header)
        if alphabet == TOKEN:
            self.tokens.append(value)
            if len(self.tokens) == header.tokens:
                self.parse()
        else:
            self.literals.append(value)
            self.advance()

    def parse(self):
        fail = self.decoder.fail
        tokens = self.tokens
        count = len(tokens)
        sequences = []
        position = len(self.output)
        literal_sum = 0
        index = 0
        while index < count:
            token = tokens[index]
            index += 1
            literal_count = token >> 4
            match_code = token & 15
            if literal_count == 15:
                while True:
                    if index == count:
                        fail(3, "tokens end inside a literal count")
                        self.sequences = sequences
                        return
                    extra = tokens[index]
                    index += 1
                    literal_count += extra
                    if extra < 255:
                        break
            literal_sum += literal_count

            if index == count:
                if match_code != 0:
                    fail(3, "literal-only sequence with match code %d" % match_code)
                    sequences.append((literal_count, 0, 0, True))
                else:
                    sequences.append((literal_count, 0, 0, False))
                break

            if index + 2 > count:
                fail(3, "tokens end inside an offset")
                sequences.append((literal_count, 0, 0, True))
                self.sequences = sequences
                return
            offset = tokens[index] | tokens[index + 1] << 8
            index += 2
            length = match_code + 4
            if match_code == 15:
                while True:
                    if index == count:
                        fail(3, "tokens end inside a match length")
                        sequences.append((literal_count, 0, 0, True))
                        self.sequences = sequences
                        return
                    extra = tokens[index]
                    index += 1
                    length += extra
                    if extra < 255:
                        break

            position += literal_count
            if offset == 0 or offset > WINDOW or offset > position:
                fail(5, "offset %d at output byte %d" % (offset, position))
                sequences.append((literal_count, 0, 0, True))
                self.sequences = sequences
                return
            position += length
            sequences.append((literal_count, offset, length, False))

        if literal_sum != self.block.literals:
            fail(4, "literal runs sum to %d, header %d" % (literal_sum, self.block.literals))
            self.final = True
        self.sequences = sequences
        self.advance()

    def emit(self, value):
        if len(self.output) >= self.size:
            self.decoder.fail(10, "output passes the header length %d" % self.size)
        if self.limit is not None and len(self.output) >= self.limit:
            raise Stop()
        self.output.append(value)

    def advance(self):
        if self.sequences is None:
            return
        while self.index < len(self.sequences):
            literal_count, offset, length, broken = self.sequences[self.index]
            while self.copied < literal_count:
                if not self.literals:
                    return
                self.emit(self.literals.popleft())
                self.copied += 1
            if broken:
                raise Stop()
            for _ in range(length):
                self.emit(self.output[-offset])
            self.index += 1
            self.copied = 0

    def complete(self):
        return self.sequences is not None and self.index == len(self.sequences)


class Decoder:
    def __init__(self, stream, lanes, in_words, limit, lenient, available, trace=None):
        self.trace = trace
        self.stream = bytes(stream)
        self.lanes = lanes
        self.in_words = len(self.stream) // WORD if in_words is None else in_words
        self.available = self.in_words if available is None else min(available, self.in_words)
        self.limit = limit
        self.lenient = lenient
        self.code = 0
        self.reason = ""
        self.back = None
        self.steps = 0
        self.total = None

    def fail(self, code, reason, fatal=False):
        if not self.lenient:
            raise End(code, reason)
        if self.code == 0:
            self.code = code
            self.reason = reason
        if fatal:
            raise Stop()

    def word(self, index):
        if index >= self.in_words:
            self.fail(7, "word %d past the input length" % index, fatal=True)
        if index >= self.available:
            raise Stop()
        return self.stream[index * WORD:(index + 1) * WORD]

    def request(self, lane):
        index = self.next_word
        self.next_word += 1
        self.requested[lane] += 1
        if index >= self.in_words:
            self.fail(7, "lane %d requests word %d past the input length" % (lane, index))
        if index >= self.available or index >= self.in_words:
            self.buffer[lane] += [None] * WORD
        else:
            self.buffer[lane] += list(self.stream[index * WORD:(index + 1) * WORD])
        if self.trace is not None:
            self.origin[lane] += range(index * WORD, (index + 1) * WORD)

    def take(self, lane):
        if self.consumed[lane] >= len(self.buffer[lane]):
            if self.lenient:
                raise Stop()
            raise AssertionError("lane %d reads past its requested words" % lane)
        value = self.buffer[lane][self.consumed[lane]]
        self.consumed[lane] += 1
        return value

    def level(self, lane):
        return WORD * self.requested[lane] - self.consumed[lane]

    def read_header(self):
        raw = [self.take(0) for _ in range(4)]
        if None in raw:
            self.headers_lost = True
            return
        tokens = raw[0]
        literals = raw[1] | raw[2] << 8
        last = bool(raw[3] & 1)
        start = self.blocks[-1].end if self.blocks else 0
        header = BlockHeader(start, tokens, literals, last)
        broken = False
        if tokens == 0 or tokens > 64:
            self.fail(3, "block %d has %d token symbols" % (len(self.blocks), tokens))
            broken = True
        if not last and tokens + literals < 16:
            self.fail(3, "block %d has %d symbols" % (len(self.blocks), tokens + literals))
            broken = True
        if broken:
            self.headers_lost = True
            return
        self.blocks.append(header)
        if last:
            self.total = header.end

    def stream_header(self):
        word = self.word(0)
        magic = int.from_bytes(word[0:4], "little")
        if magic != MAGIC:
            self.fail(1, "magic 0x%08x" % magic)
        if word[4] != self.lanes:
            self.fail(1, "lane count %d" % word[4])
        size = int.from_bytes(word[8:12], "little")
        if size == 0:
            self.fail(1, "output length 0")
        if self.limit is not None and size > self.limit:
            self.fail(9, "output length %d above the limit %d" % (size, self.limit), fatal=True)
        return size

    def tables(self):
        freq = [[0] * 256, [0] * 256]
        for entry in range(256):
            word = self.word(1 + entry // 4)
            base = 4 * (entry % 4)
            freq[LITERAL][entry] = word[base] | word[base + 1] << 8
            freq[TOKEN][entry] = word[base + 2] | word[base + 3] << 8
        for alphabet, name in ((LITERAL, "literal"), (TOKEN, "token")):
            total = sum(freq[alphabet])
            if total != 512:
                self.fail(2, "%s table sums to %d" % (name, total), fatal=True)
        slots = [[], []]
        for alphabet in (LITERAL, TOKEN):
            cum = 0
            for symbol in range(256):
                f = freq[alphabet][symbol]
                slots[alphabet] += [(symbol, f, cum)] * f
                cum += f
        return slots

    def run(self):
        size = self.stream_header()
        slots = self.tables()
        self.back = Back(self, size, self.limit)
        lanes = self.lanes

        # lane start-up
        self.next_word = 1 + 64
        self.requested = [0] * lanes
        self.consumed = [0] * lanes
        self.buffer = [[] for _ in range(lanes)]
        self.origin = [[] for _ in range(lanes)]
        for lane in range(lanes):
            for _ in range(3):
                self.request(lane)
        self.states = [[0] * 4 for _ in range(lanes)]
        self.dead = [[False] * 4 for _ in range(lanes)]
        for lane in range(lanes):
            for state in range(4):
                raw = [self.take(lane) for _ in range(4)]
                if None in raw:
                    self.dead[lane][state] = True
                else:
                    self.states[lane][state] = int.from_bytes(bytes(raw), "little")
                if self.trace is not None:
                    self.trace.append((-1, lane, state, self.origin[lane][self.consumed[lane] - 1]))
        self.blocks = []
        self.headers_lost = False
        self.level_low = [1 << 30] * lanes
        self.level_high = [0] * lanes
        self.read_header()
        if self.headers_lost:
            raise Stop()

        current = 0
        step = 0
        while True:
            base = step * lanes

            # level at the step start, block 0's header counted in step 0 or lane 0 starts at 28
            for lane in range(lanes):
                level = self.level(lane) + (4 if step == 0 and lane == 0 else 0)
                self.level_low[lane] = min(self.level_low[lane], level)
                self.level_high[lane] = max(self.level_high[lane], level)
                if not self.lenient and not LEVEL_LOW <= level <= LEVEL_HIGH:
                    raise AssertionError("lane %d level %d at step %d" % (lane, level, step))

            # next block headers, in lane 0
            while (not self.headers_lost and not self.blocks[-1].last
                   and self.blocks[-1].start < base + lanes):
                self.read_header()

            # one symbol per lane
            for lane in range(lanes):
                n = base + lane
                if self.total is not None and n >= self.total:
                    break
                while n >= self.blocks[current].end:
                    if current + 1 >= len(self.blocks):
                        if not self.lenient:
                            raise AssertionError("symbol %d beyond the known blocks" % n)
                        raise Stop()
                    current += 1
                header = self.blocks[current]
                state = (n // lanes) % 4
                if self.dead[lane][state]:
                    raise Stop()
                alphabet = TOKEN if n - header.start < header.tokens else LITERAL
                x = self.states[lane][state]
                slot = x & 511
                symbol, f, cum = slots[alphabet][slot]
                x = f * (x >> 9) + slot - cum
                reads = 0
                while x < STATE_LOW and reads < 2:
                    value = self.take(lane)
                    reads += 1
                    if value is None:
                        self.dead[lane][state] = True
                        break
                    x = x << 8 | value
                    if self.trace is not None:
                        self.trace.append((n, lane, state, self.origin[lane][self.consumed[lane] - 1]))
                self.states[lane][state] = x
                self.back.symbol(alphabet, symbol, header)

            self.steps = step + 1
            if self.total is not None and base + lanes >= self.total:
                break

            # word requests, lane 0 first
            for lane in range(lanes):
                if self.level(lane) < REQUEST_LEVEL:
                    self.request(lane)
            step += 1

        # a fault of the back end, then the end checks
        if len(self.back.output) != size:
            self.fail(10, "decoded %d bytes, header %d" % (len(self.back.output), size))
        for lane in range(lanes):
            for state in range(4):
                if self.states[lane][state] != STATE_LOW:
                    self.fail(6, "lane %d state %d ends at 0x%08x" % (lane, state, self.states[lane][state]))
        if self.next_word < self.in_words:
            self.fail(8, "%d words left after the last step" % (self.in_words - self.next_word))
        if not self.back.complete():
            if not self.lenient:
                raise AssertionError("last block left sequences open")

    def result(self, code, reason):
        output = bytes(self.back.output) if self.back else b""
        return Result(code, output, reason, self.steps, self.total or 0,
                      getattr(self, "next_word", 0), len(getattr(self, "blocks", [])),
                      getattr(self, "level_low", []), getattr(self, "level_high", []))


def decode(stream, lanes=2, in_words=None, limit=None, lenient=False, available=None, trace=None):
    """Decode one stream as the slice does and return its end code and output.

    With lenient set, decoding goes on past every fault that leaves the rest
    decodable and stops where it cannot, so the output is the most that the
    stream still determines. Words from index available on count as lost.
    """
    decoder = Decoder(stream, lanes, in_words, limit, lenient, available, trace)
    try:
        decoder.run()
    except End as end:
        return decoder.result(end.code, end.reason)
    except Stop:
        pass
    return decoder.result(decoder.code, decoder.reason)
