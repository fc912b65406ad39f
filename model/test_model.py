import os
import random
import unittest

import gen_cases
from dcmp import Sequence, decode, encode, encode_blocks, cut_blocks, blocks_from_groups
from dcmp import cases, decoder
from dcmp.lz import MAX_LITERAL_RUN, sequence_tokens


def sample(seed, size=4096):
    return cases.asset_data(random.Random(seed), size)


def flip(stream, position, mask=0x10):
    stream = bytearray(stream)
    stream[position] ^= mask
    return bytes(stream)


class RoundTrip(unittest.TestCase):
    def test_lanes(self):
        data = sample(1, 6000)
        for lanes in (1, 2, 3):
            with self.subTest(lanes=lanes):
                stream = encode(data, lanes)
                self.assertEqual(stream[4], lanes)
                result = decode(stream, lanes)
                self.assertEqual((result.code, result.output), (0, data))
                self.assertEqual(result.words * 16, len(stream))

                # a lane word moved to another lane must not decode cleanly
                broken = bytearray(stream)
                first, second = 65 * 16, (65 + 3) * 16 if lanes > 1 else 66 * 16
                broken[first:first + 16], broken[second:second + 16] = stream[second:second + 16], stream[first:first + 16]
                result = decode(bytes(broken), lanes)
                self.assertFalse(result.code == 0 and result.output == data)

    def test_level_bounds(self):
        for lanes in (1, 2, 3):
            for seed in range(3):
                with self.subTest(lanes=lanes, seed=seed):
                    result = decode(encode(sample(seed, 3000), lanes), lanes)
                    self.assertEqual(result.code, 0)
                    self.assertGreaterEqual(min(result.level_low), 32)
                    self.assertLessEqual(max(result.level_high), 48)

    def test_level_check_trips(self):
        # requesting at a lower level starves the lanes, which the check reports
        stream = encode(sample(4, 3000), 2)
        saved = decoder.REQUEST_LEVEL
        decoder.REQUEST_LEVEL = 16
        try:
            with self.assertRaisesRegex(AssertionError, "level"):
                decode(stream, 2)
        finally:
            decoder.REQUEST_LEVEL = saved

    def test_overlapping_match(self):
        rng = random.Random(7)
        for offset in range(1, 8):
            with self.subTest(offset=offset):
                head = bytes(rng.randrange(256) for _ in range(offset))
                length = 37
                sequences = [Sequence(head, offset, length), Sequence(b"\x01\x02")]
                expected = (head * 64)[:offset + length] + b"\x01\x02"
                stream = encode_blocks(cut_blocks(sequences), len(expected), 2)
                self.assertEqual(decode(stream, 2).output, expected)

                # one byte further back repeats a different pattern
                wrong = [Sequence(head + b"\x00", offset + 1, length - 1), Sequence(b"\x01\x02")]
                stream = encode_blocks(cut_blocks(wrong), len(expected), 2)
                self.assertNotEqual(decode(stream, 2).output, expected)

    def test_incompressible(self):
        data = cases.incompressible(random.Random(9), 65536)
        blocks = cut_blocks([Sequence(data)], MAX_LITERAL_RUN)
        self.assertTrue(all(len(block.tokens) <= 64 for block in blocks))
        self.assertEqual(len(blocks[0].tokens), 64)
        stream = encode_blocks(blocks, len(data), 2)
        result = decode(stream, 2)
        self.assertEqual((result.code, result.output), (0, data))
        self.assertLess(len(cases.parse(data[:8192], max_match=64)), 2)

        result = decode(flip(stream, len(stream) - 3000), 2)
        self.assertFalse(result.code == 0 and result.output == data)


class Blocks(unittest.TestCase):
    def test_cut_rules(self):
        sequences = cases.parse(sample(3, 20000))
        blocks = cut_blocks(sequences)
        for index, block in enumerate(blocks):
            self.assertLessEqual(len(block.tokens), 64)
            if not block.last:
                self.assertGreaterEqual(len(block.tokens) + len(block.literals), 16)
        self.assertTrue(blocks[-1].last)
        self.assertEqual(sum(b.last for b in blocks), 1)

    def test_cut_rejects_short_block(self):
        groups = [[Sequence(b"ab")], [Sequence(b"cd", 2, 4)]]
        with self.assertRaises(ValueError):
            blocks_from_groups(groups)

    def test_tokens(self):
        self.assertEqual(sequence_tokens(Sequence(b"x" * 15, 5, 19)), bytes([0xFF, 0x00, 0x05, 0x00, 0x00]))
        self.assertEqual(sequence_tokens(Sequence(b"x" * 270)), bytes([0xF0, 0xFF, 0x00]))
        self.assertEqual(sequence_tokens(Sequence(b"", 8192, 4)), bytes([0x00, 0x00, 0x20]))


class Errors(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(11)
        cls.rng = rng
        cls.base = cases.good_case("base", cases.asset_data(rng, 2500), 2)

    def expect(self, case, code):
        result = decode(case.stream, 2, case.in_length // 16, case.limit)
        self.assertEqual(result.code, code, result.reason)
        return result

    def test_good(self):
        self.expect(self.base, 0)

    def test_codes(self):
        base = self.base
        faults = [
            (cases.bad_magic(base, 2), 1),
            (cases.bad_lanes(base, 2), 1),
            (cases.bad_table(base, 2), 2),
            (cases.token_cap(base, 2, self.rng), 3),
            (cases.cut_sequence(base, 2), 3),
            (cases.literal_count(base, 2, self.rng), 4),
            (cases.bad_offset(base, 2, zero=False), 5),
            (cases.bad_offset(base, 2, zero=True), 5),
            (cases.final_state(base, 2), 6),
            (cases.input_short(base, 2), 7),
            (cases.input_long(base, 2, self.rng), 8),
            (cases.limit_low(base, 2), 9),
            (cases.length_field(base, 2), 10),
        ]
        for case, code in faults:
            with self.subTest(case=case.name):
                result = self.expect(case, code)
                if code in (1, 2, 9):
                    self.assertEqual(result.output, b"")
                self.assertEqual(case.output[:len(result.output)], result.output)

    def test_back_end_fault_first(self):
        base = self.base
        for case in (cases.final_state(base, 2), cases.input_long(base, 2, self.rng)):
            with self.subTest(case=case.name):
                short = cases.length_field(case, 2)
                self.expect(short, 10)

    def test_final_state_keeps_output(self):
        case = cases.final_state(self.base, 2)
        self.assertEqual(decode(case.stream, 2).output, self.base.output)

    def test_block_rules(self):
        sequences = self.base.sequences
        blocks = cut_blocks(sequences)
        size = len(self.base.output)

        zero = cut_blocks(sequences)
        zero[1].token_count = 0
        self.assertEqual(decode(encode_blocks(zero, size, 2), 2).code, 3)

        nonzero = blocks_from_groups([[Sequence(b"abcdefghijklmnopq")], [Sequence(b"r")]])
        nonzero[0].tokens = bytes([nonzero[0].tokens[0] | 0x03]) + nonzero[0].tokens[1:]
        self.assertEqual(decode(encode_blocks(nonzero, 18, 2), 2).code, 3)

        few = blocks_from_groups([[Sequence(b"abc", 3, 4)], [Sequence(b"d")]], check=False)
        self.assertEqual(decode(encode_blocks(few, 11, 2), 2).code, 3)

        far = [Sequence(bytes(range(256)) * 40, 64, 4), Sequence(b"z", 8193, 4), Sequence(b"!")]
        size = len(bytes(range(256)) * 40) + 4 + 1 + 4 + 1
        self.assertEqual(decode(encode_blocks(cut_blocks(far), size, 2), 2).code, 5)

        short = cut_blocks(sequences)
        short[2].literal_count = len(short[2].literals) - 1
        self.assertEqual(decode(encode_blocks(short, len(self.base.output), 2), 2).code, 4)
        self.assertEqual(decode(encode_blocks(blocks, len(self.base.output), 2), 2).code, 0)

    def test_prefix_bound(self):
        case = cases.read_error(self.base, 2, 80)
        bound = cases.correct_prefix(case, 2, 80)
        self.assertLess(bound, len(case.output))
        self.assertGreater(bound, 0)
        lost = decode(case.stream, 2, lenient=True, available=80)
        self.assertEqual(lost.output[:bound], case.output[:bound])


class Files(unittest.TestCase):
    def test_hex_order(self):
        self.assertEqual(gen_cases.hex_lines(bytes(range(16))), "0f0e0d0c0b0a09080706050403020100\n")

    def test_descriptor_fields(self):
        case = cases.Case("x", bytes(32), bytes(5), code=11, expected_bytes=3, in_length=0x120,
                          limit=0x345, read_error_word=0x1234567)
        value = int(gen_cases.descriptor(0x80, 0x1000, case, 0xBEEF), 16)
        fields = [(0, 40, 0x80), (40, 40, 0x1000), (80, 32, 0x120), (112, 32, 0x345), (144, 16, 0xBEEF),
                  (160, 4, 11), (164, 32, 3), (196, 1, 1), (197, 1, 0), (200, 28, 0x1234567)]
        for low, width, expected in fields:
            self.assertEqual(value >> low & ((1 << width) - 1), expected, "bits from %d" % low)
        self.assertLess(value, 1 << 228)


class CaseFiles(unittest.TestCase):
    # the written files, read back the way the testbench reads them
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    def image(self, path):
        with open(path) as handle:
            return b"".join(bytes.fromhex(line.strip())[::-1] for line in handle if line.strip())

    def test_sets(self):
        for name, streams in (("mix", 16), ("virus", 8), ("errors", 32), ("short", 8), ("smoke", 8)):
            with self.subTest(set=name):
                base = os.path.join(self.directory, name)
                source = self.image(base + ".in.hex")
                expected = self.image(base + ".out.hex")
                with open(base + ".desc.hex") as handle:
                    descriptors = [int(line, 16) for line in handle if line.strip()]
                self.assertEqual(len(descriptors), streams)
                for value in descriptors:
                    def field(low, width):
                        return value >> low & ((1 << width) - 1)

                    start, destination, length, limit = field(0, 40), field(40, 40), field(80, 32), field(112, 32)
                    code, count, read_error = field(160, 4), field(164, 32), field(196, 1)
                    if code == 13:
                        self.assertNotEqual(start % 128, 0)
                        continue
                    self.assertEqual((start % 128, destination % 128), (0, 0))
                    available = field(200, 28) if read_error else None
                    result = decode(source[start:start + length], 2, length // 16, limit,
                                    lenient=code != 0, available=available)
                    if code in (0, 11, 12):
                        self.assertEqual(decode(source[start:start + length], 2, length // 16, limit).code, 0)
                    elif code:
                        strict = decode(source[start:start + length], 2, length // 16, limit)
                        self.assertEqual(strict.code, code, strict.reason)
                    self.assertGreaterEqual(len(result.output), count)
                    self.assertEqual(result.output[:count], expected[destination:destination + count])


if __name__ == "__main__":
    unittest.main()
