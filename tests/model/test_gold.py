import random
import unittest

from model.bluebottle import gold


def clocked_bits(c_init, first, count):
    """Clock both registers of 38.211 clause 5.2.1 from n = 0."""
    total = 1600 + first + count
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(first, first + count)]


class GoldTest(unittest.TestCase):

    def test_against_clocked_registers(self):
        generator = random.Random(5)
        cases = [(0, 0), (1, 0), (0x7FFFFFFF, 0), (0x12345, 1), (0x5A5A5A5A & 0x7FFFFFFF, 32767)]
        cases += [(generator.getrandbits(31), generator.randrange(32768)) for _ in range(6)]
        for c_init, first in cases:
            with self.subTest(c_init=c_init, first=first):
                self.assertEqual(gold.gold_bits(c_init, first, 40), clocked_bits(c_init, first, 40))

    def test_every_exponent_digit(self):
        for first in (2, 3, 5, 255, 256, 4095, 16384, 30000):
            with self.subTest(first=first):
                self.assertEqual(gold.gold_bits(1234567, first, 8), clocked_bits(1234567, first, 8))

    def test_value_is_lsb_first(self):
        bits = clocked_bits(99, 16, 8)
        expected = sum(bit << m for m, bit in enumerate(bits))
        self.assertEqual(gold.gold_value(99, 16, 8), expected)

    def test_offset_range(self):
        with self.assertRaises(ValueError):
            gold.gold_bits(0, 32768, 1)


if __name__ == "__main__":
    unittest.main()
