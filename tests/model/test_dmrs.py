import cmath
import math
import random
import unittest

from model.bluebottle import descriptor as dsc
from model.bluebottle import dmrs
from model.bluebottle.gold import gold_bits

ERROR_BOUND = 51                  # LSB at 2^14, Euclidean
PRB_COUNTS = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16)


def exact_unit(numerator, denominator):
    return cmath.exp(2j * math.pi * numerator / denominator)


def correlation(first, second):
    return sum(a * b.conjugate() for a, b in zip(first, second))


class PhiTableTest(unittest.TestCase):

    def test_shape_and_values(self):
        for table, length in ((dmrs.PHI_12, 12), (dmrs.PHI_24, 24)):
            self.assertEqual(len(table), 30)
            for row in table:
                self.assertEqual(len(row), length)
                self.assertTrue(set(row) <= {-3, -1, 1, 3})

    def test_points_are_qpsk(self):
        level = dmrs.QPSK_LEVEL
        for table in (dmrs.PHI_12, dmrs.PHI_24):
            for row in table:
                for phi in row:
                    address = dmrs.table_address((3 * phi) % 24, 24)
                    i, q = dmrs.unit_vector(address)
                    self.assertEqual((abs(i), abs(q)), (level, level))

    def test_first_entries(self):
        self.assertEqual(dmrs.PHI_12[0][:4], [-3, 1, -3, -3])
        self.assertEqual(dmrs.PHI_24[29][-3:], [-3, -3, -3])


class LowPaprTest(unittest.TestCase):

    def test_zadoff_chu_autocorrelation(self):
        for prb_count in (3, 5, 16):
            length = 12 * prb_count
            n_zc = dmrs.largest_prime_below(length)
            for u in (0, 13, 29):
                for v in ((0, 1) if prb_count >= 6 else (0,)):
                    phases = dmrs.low_papr_phases(prb_count, u, v, 0)[:n_zc]
                    base = [exact_unit(p, d) for p, d in phases]
                    for lag in (1, 2, n_zc // 2):
                        shifted = base[lag:] + base[:lag]
                        self.assertLess(abs(correlation(base, shifted)), 1e-9 * n_zc)

    def test_cyclic_shifts_are_orthogonal(self):
        for prb_count in (1, 2, 3, 16):
            length = 12 * prb_count
            sequences = [[exact_unit(p, d) for p, d in dmrs.low_papr_phases(prb_count, 7, 0, k)]
                         for k in range(12)]
            for first in range(12):
                self.assertAlmostEqual(abs(correlation(sequences[first], sequences[first])), length)
                for second in range(first + 1, 12):
                    self.assertLess(abs(correlation(sequences[first], sequences[second])), 1e-9 * length)

    def test_root_matches_formula(self):
        for n_zc in (31, 47, 191):
            for u in range(30):
                for v in (0, 1):
                    q_bar = n_zc * (u + 1) / 31
                    q = math.floor(q_bar + 0.5) + v * (-1) ** math.floor(2 * q_bar)
                    self.assertEqual(dmrs.zc_root(n_zc, u, v), q % n_zc)

    def test_quantization_error(self):
        worst = 0.0
        for prb_count in PRB_COUNTS:
            for u in range(0, 30, 3):
                for v in (0, 1):
                    for shift in range(12):
                        for numerator, denominator in dmrs.low_papr_phases(prb_count, u, v, shift):
                            i, q = dmrs.unit_vector(dmrs.table_address(numerator, denominator))
                            error = abs(complex(i, q) - dmrs.ONE * exact_unit(numerator, denominator))
                            worst = max(worst, error)
        self.assertLess(worst, ERROR_BOUND)

    def test_constant_magnitude(self):
        for address in range(1 << dmrs.ADDRESS_BITS):
            i, q = dmrs.unit_vector(address)
            self.assertLess(abs(math.hypot(i, q) - dmrs.ONE), 1.0)

    def test_references_against_floating_point(self):
        generator = random.Random(12)
        for _ in range(40):
            prb_count = generator.choice(PRB_COUNTS)
            symbol_count = generator.randrange(4, min(14, 1024 // (6 * prb_count)) + 1)
            descriptor = dsc.Descriptor(format=dsc.FORMAT_3, prb_count=prb_count, symbol_count=symbol_count,
                                        start_symbol=14 - symbol_count, hopping=generator.randrange(2),
                                        group_hopping=generator.randrange(3), dmrs_id=generator.randrange(1 << 16))
            symbol = descriptor.start_symbol + dsc.dmrs_symbols(descriptor)[-1]
            slot = generator.randrange(160)
            fixed = dmrs.references(descriptor, symbol, slot)
            exact = dmrs.exact_references(descriptor, symbol, slot)
            self.assertEqual(len(fixed), 12 * prb_count)
            for (i, q), (x, y) in zip(fixed, exact):
                self.assertLess(math.hypot(i - x, q - y), ERROR_BOUND)


class HoppingTest(unittest.TestCase):

    def descriptor(self, code, prb_count=6, dmrs_id=517):
        return dsc.Descriptor(format=dsc.FORMAT_3, prb_count=prb_count, start_symbol=0, symbol_count=14,
                              hopping=1, group_hopping=code, dmrs_id=dmrs_id, second_hop_prb=40)

    def test_neither(self):
        u, v = dmrs.group_and_sequence(self.descriptor(dsc.HOPPING_NEITHER), 3, 17)
        self.assertEqual((u, v), (517 % 30, 0))

    def test_group_hopping(self):
        descriptor = self.descriptor(dsc.HOPPING_GROUP)
        for slot in (0, 9, 159):
            for symbol, n_hop in ((0, 0), (13, 1)):
                value = sum(bit << m for m, bit in enumerate(gold_bits(517 // 30, 8 * (2 * slot + n_hop), 8)))
                u, v = dmrs.group_and_sequence(descriptor, symbol, slot)
                self.assertEqual((u, v), ((value % 30 + 517 % 30) % 30, 0))

    def test_sequence_hopping(self):
        for prb_count, applies in ((5, False), (6, True), (16, True)):
            descriptor = self.descriptor(dsc.HOPPING_SEQUENCE, prb_count)
            seen = set()
            for slot in range(20):
                bit = gold_bits(32 * (517 // 30) + 517 % 30, 2 * slot + 1, 1)[0]
                u, v = dmrs.group_and_sequence(descriptor, 13, slot)
                self.assertEqual(u, 517 % 30)
                self.assertEqual(v, bit if applies else 0)
                seen.add(v)
            self.assertEqual(seen, {0, 1} if applies else {0})

    def test_cyclic_shift(self):
        for length_4, index, m0 in ((0, 1, 6), (1, 2, 3), (1, 3, 9)):
            descriptor = dsc.Descriptor(format=dsc.FORMAT_4, symbol_count=14, occ_length_4=length_4,
                                        occ_index=index, dmrs_id=77)
            n_cs = sum(bit << m for m, bit in enumerate(gold_bits(77, 8 * 14 * 5 + 8 * 10, 8)))
            self.assertEqual(dmrs.cyclic_shift(descriptor, 10, 5), (m0 + n_cs) % 12)


class Format2Test(unittest.TestCase):

    def test_values(self):
        descriptor = dsc.Descriptor(format=dsc.FORMAT_2, start_prb=10, prb_count=3, start_symbol=12,
                                    symbol_count=2, hopping=1, second_hop_prb=100, dmrs_id=1000)
        for symbol, prb in ((12, 10), (13, 100)):
            c_init = (2 ** 17 * (14 * 7 + symbol + 1) * (2 * 1000 + 1) + 2 * 1000) % 2 ** 31
            bits = gold_bits(c_init, 8 * prb, 24)
            expected = [((1 - 2 * bits[2 * m]) * 11585, (1 - 2 * bits[2 * m + 1]) * 11585) for m in range(12)]
            self.assertEqual(dmrs.references(descriptor, symbol, 7), expected)


class ArithmeticTest(unittest.TestCase):

    def test_constant_divisions(self):
        for constant, divisor, limit in ((dmrs.DIVIDE_30_ID, 30, 1024), (dmrs.DIVIDE_30_BYTE, 30, 256),
                                         (dmrs.DIVIDE_12_BYTE, 12, 256), (dmrs.DIVIDE_31, 31, 11461)):
            for value in range(limit):
                self.assertEqual(dmrs.divide(value, constant), value // divisor)

    def test_table_address(self):
        for prb_count in range(3, 17):
            denominator = 12 * dmrs.largest_prime_below(12 * prb_count)
            for numerator in range(denominator):
                error = dmrs.table_address(numerator, denominator) - numerator * 1024 / denominator
                self.assertLessEqual(abs((error + 512) % 1024 - 512), 0.5)
        for numerator in range(24):
            self.assertEqual(dmrs.table_address(numerator, 24), math.floor(numerator * 1024 / 24 + 0.5))


if __name__ == "__main__":
    unittest.main()
