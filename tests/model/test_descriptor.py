import random
import unittest

from model.bluebottle import descriptor
from model.bluebottle.descriptor import Descriptor


def format3(**changes):
    values = dict(format=descriptor.FORMAT_3, prb_count=2, symbol_count=8, start_prb=10)
    values.update(changes)
    return Descriptor(**values)


class WordLayout(unittest.TestCase):

    def test_field_positions(self):
        def word0(**values):
            return Descriptor(**dict(dict(prb_count=0, symbol_count=0), **values)).word0()

        self.assertEqual(word0(format=3), 3)
        self.assertEqual(word0(start_prb=1), 1 << 2)
        self.assertEqual(word0(prb_count=1), 1 << 11)
        self.assertEqual(word0(start_symbol=1), 1 << 16)
        self.assertEqual(word0(symbol_count=1), 1 << 20)
        self.assertEqual(word0(hopping=1), 1 << 24)
        self.assertEqual(word0(second_hop_prb=1), 1 << 25)
        self.assertEqual(word0(occ_index=1), 1 << 37)
        self.assertEqual(word0(grid_base=1), 1 << 39)
        self.assertEqual(word0(group_hopping=2), 2 << 49)
        self.assertEqual(word0(accepted=1), 1 << 63)
        self.assertEqual(Descriptor(dmrs_id=1).word1(), 1 << 26)
        self.assertEqual(Descriptor(part1_bits=1).word1(), 1 << 42)
        self.assertEqual(Descriptor(part1_is_harq=1).word1(), 1 << 55)

    def test_round_trip(self):
        generator = random.Random(7)
        for _ in range(200):
            word0 = generator.getrandbits(64)
            word1 = generator.getrandbits(64)
            decoded = descriptor.decode(word0, word1)
            self.assertEqual(decoded.words(), (word0, word1))

    def test_field_too_wide(self):
        with self.assertRaises(ValueError):
            Descriptor(start_prb=512).word0()

    def test_commit_sets_bit_63(self):
        good = format3().word0()
        bad = format3(prb_count=7).word0()
        self.assertEqual(descriptor.commit_word0(good) >> 63, 1)
        self.assertEqual(descriptor.commit_word0(bad | (1 << 63)) >> 63, 0)
        self.assertEqual(descriptor.commit_word0(bad | (1 << 63)) & ((1 << 63) - 1), bad)


class RangeCheck(unittest.TestCase):

    def test_formats(self):
        self.assertTrue(descriptor.range_check(Descriptor()))
        self.assertTrue(descriptor.range_check(format3()))
        self.assertFalse(descriptor.range_check(Descriptor(format=3)))
        self.assertFalse(descriptor.range_check(Descriptor(group_hopping=3)))

    def test_format2(self):
        self.assertTrue(descriptor.range_check(Descriptor(prb_count=16, symbol_count=2, hopping=1)))
        self.assertFalse(descriptor.range_check(Descriptor(prb_count=17)))
        self.assertFalse(descriptor.range_check(Descriptor(prb_count=0)))
        self.assertFalse(descriptor.range_check(Descriptor(symbol_count=3)))
        self.assertFalse(descriptor.range_check(Descriptor(symbol_count=1, hopping=1)))

    def test_format3_prb_set(self):
        for count in range(32):
            expected = count in (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16)
            self.assertEqual(descriptor.range_check(format3(prb_count=count, symbol_count=4)), expected, count)

    def test_format3_symbols(self):
        self.assertFalse(descriptor.range_check(format3(symbol_count=3)))
        self.assertTrue(descriptor.range_check(format3(symbol_count=14)))
        self.assertFalse(descriptor.range_check(format3(symbol_count=15)))

    def test_format4(self):
        f4 = dict(format=descriptor.FORMAT_4, prb_count=1, symbol_count=4)
        self.assertTrue(descriptor.range_check(Descriptor(**f4, occ_index=1)))
        self.assertFalse(descriptor.range_check(Descriptor(**f4, occ_index=2)))
        self.assertTrue(descriptor.range_check(Descriptor(**f4, occ_length_4=1, occ_index=3)))
        self.assertFalse(descriptor.range_check(Descriptor(**dict(f4, prb_count=2))))

    def test_slot_limits(self):
        self.assertTrue(descriptor.range_check(format3(start_symbol=6, symbol_count=8)))
        self.assertFalse(descriptor.range_check(format3(start_symbol=7, symbol_count=8)))
        self.assertTrue(descriptor.range_check(format3(start_prb=273, prb_count=2)))
        self.assertFalse(descriptor.range_check(format3(start_prb=274, prb_count=2)))
        self.assertTrue(descriptor.range_check(format3(second_hop_prb=300)))
        self.assertFalse(descriptor.range_check(format3(hopping=1, second_hop_prb=274)))

    def test_grid_end(self):
        # format 3 with M = 16 fits 10 symbols and no more
        self.assertTrue(descriptor.range_check(format3(prb_count=16, symbol_count=10)))
        self.assertFalse(descriptor.range_check(format3(prb_count=16, symbol_count=11)))
        self.assertTrue(descriptor.range_check(format3(grid_base=1024 - 96)))
        self.assertFalse(descriptor.range_check(format3(grid_base=1024 - 95)))
        self.assertFalse(descriptor.range_check(Descriptor(prb_count=2, symbol_count=2, grid_base=1020)))


class DerivedQuantities(unittest.TestCase):

    def test_dmrs_positions(self):
        self.assertEqual(descriptor.dmrs_symbols(format3(symbol_count=4)), (1,))
        self.assertEqual(descriptor.dmrs_symbols(format3(symbol_count=4, hopping=1)), (0, 2))
        self.assertEqual(descriptor.dmrs_symbols(format3(symbol_count=4, additional_dmrs=1)), (1,))
        self.assertEqual(descriptor.dmrs_symbols(format3(symbol_count=10)), (2, 7))
        self.assertEqual(descriptor.dmrs_symbols(format3(symbol_count=10, additional_dmrs=1)), (1, 3, 6, 8))
        self.assertEqual(descriptor.dmrs_symbols(format3(symbol_count=14, additional_dmrs=1)), (1, 5, 8, 12))
        self.assertEqual(descriptor.dmrs_symbols(Descriptor(symbol_count=2)), ())

    def test_hops(self):
        d = format3(symbol_count=9, hopping=1, second_hop_prb=40)
        self.assertEqual([descriptor.hop_of_symbol(d, s) for s in range(9)], [0] * 4 + [1] * 5)
        self.assertEqual(descriptor.prb_first(d, 3), 10)
        self.assertEqual(descriptor.prb_first(d, 4), 40)
        self.assertEqual(descriptor.hop_of_symbol(format3(symbol_count=9), 8), 0)

    def test_coded_bits(self):
        self.assertEqual(descriptor.total_coded_bits(Descriptor(prb_count=3, symbol_count=2)), 96)
        self.assertEqual(descriptor.total_coded_bits(format3(prb_count=16, symbol_count=10)), 384 * 8)
        self.assertEqual(descriptor.total_coded_bits(format3(prb_count=1, symbol_count=14, pi2bpsk=1,
                                                      additional_dmrs=1)), 12 * 10)
        f4 = Descriptor(format=descriptor.FORMAT_4, prb_count=1, symbol_count=4, occ_length_4=1)
        self.assertEqual(descriptor.total_coded_bits(f4), 6 * 3)
        self.assertEqual(descriptor.bits_per_data_symbol(Descriptor(pi2bpsk=1, prb_count=2)), 32)

    def test_sequencer_test(self):
        d = Descriptor(prb_count=1, symbol_count=1, part1_bits=16).committed()
        self.assertTrue(descriptor.sequencer_accepts(d))
        d.part1_bits = 17
        self.assertFalse(descriptor.sequencer_accepts(d))
        self.assertFalse(descriptor.sequencer_accepts(Descriptor(part1_bits=0)))


class GridAddress(unittest.TestCase):

    def test_formula(self):
        d = format3(grid_base=100, prb_count=2, symbol_count=8, start_symbol=3,
                    hopping=1, second_hop_prb=50)
        self.assertEqual(descriptor.pair_address(d, 3, 120), 100)
        self.assertEqual(descriptor.pair_address(d, 3, 142), 111)
        self.assertEqual(descriptor.pair_address(d, 4, 120), 112)
        self.assertEqual(descriptor.pair_address(d, 7, 600), 100 + 4 * 12)
        self.assertEqual(descriptor.pair_address(d, 10, 622), 100 + 96 - 1)

    def test_outside(self):
        d = format3(grid_base=100, start_symbol=3, hopping=1, second_hop_prb=50)
        self.assertIsNone(descriptor.pair_address(d, 2, 120))
        self.assertIsNone(descriptor.pair_address(d, 11, 600))
        self.assertIsNone(descriptor.pair_address(d, 3, 118))
        self.assertIsNone(descriptor.pair_address(d, 3, 144))
        self.assertIsNone(descriptor.pair_address(d, 3, 121))
        self.assertIsNone(descriptor.pair_address(d, 3, 600))

    def test_region_is_dense(self):
        d = format3(grid_base=7, prb_count=3, symbol_count=5, hopping=1, second_hop_prb=90,
                    start_symbol=2)
        pairs = []
        for s, k in descriptor.region_layout(d):
            pairs.append(descriptor.pair_address(d, d.start_symbol + s, 12 * descriptor.prb_first(d, s) + k))
        self.assertEqual(pairs, list(range(7, 7 + descriptor.region_pairs(d))))


if __name__ == "__main__":
    unittest.main()
