import unittest

import numpy as np

from model.bluebottle import demapper
from model.bluebottle import descriptor as dsc
from model.bluebottle import transmitter as tx
from model.bluebottle.descriptor import FORMAT_2, FORMAT_3, FORMAT_4, Descriptor


def descriptors():
    """Format 3 and 4 shapes over every symbol count, with and without additional DMRS."""
    result = []
    for symbols in range(4, 15):
        for additional in (0, 1):
            for hopping in (0, 1):
                result.append(Descriptor(format=FORMAT_3, prb_count=2, symbol_count=symbols,
                                         additional_dmrs=additional, hopping=hopping))
                result.append(Descriptor(format=FORMAT_4, prb_count=1, symbol_count=symbols,
                                         additional_dmrs=additional, occ_length_4=hopping, pi2bpsk=additional))
    return result


class MultiplexTest(unittest.TestCase):

    def test_agrees_with_demapper_split(self):
        for d in descriptors():
            total = dsc.total_coded_bits(d)
            order = tx.modulation_order(d)
            for part1 in sorted({0, order, total // 3 // order * order, total - order, total}):
                d.part1_bits = part1
                user = tx.User(0, d, [1] * part1, [0] * (total - part1))
                fields = demapper.field_of_bits(d)
                self.assertEqual(tx.multiplex(user), [1 - f for f in fields], (d, part1))

    def test_symbol_sets_of_fourteen_symbols(self):
        d = Descriptor(format=FORMAT_3, prb_count=1, symbol_count=14)
        # DMRS on 3 and 10 (38.212 Table 6.3.1.6-1)
        data = dsc.data_symbols(d)
        sets = dict(zip(data, tx.symbol_set_of_data_symbols(d)))
        self.assertEqual([s for s in data if sets[s] == 0], [2, 4, 9, 11])
        self.assertEqual([s for s in data if sets[s] == 2], [0, 6, 7, 13])

    def test_format2_concatenates(self):
        d = Descriptor(format=FORMAT_2, prb_count=1, symbol_count=2, part1_bits=5)
        user = tx.User(0, d, [1] * 5, [0] * 27)
        self.assertEqual(tx.multiplex(user), [1] * 5 + [0] * 27)


class ModulationTest(unittest.TestCase):

    def test_qpsk_points(self):
        d = Descriptor(format=FORMAT_3)
        symbols = tx.modulate(d, [0, 0, 0, 1, 1, 0, 1, 1])
        expected = np.array([1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j]) / np.sqrt(2)
        self.assertTrue(np.allclose(symbols, expected))

    def test_pi2_bpsk_rotates_odd_symbols(self):
        d = Descriptor(format=FORMAT_3, pi2bpsk=1)
        symbols = tx.modulate(d, [0, 0, 1, 1])
        expected = np.array([1 + 1j, -1 + 1j, -1 - 1j, 1 - 1j]) / np.sqrt(2)
        self.assertTrue(np.allclose(symbols, expected))

    def test_scrambling_is_its_own_inverse(self):
        d = Descriptor(rnti=0x1234, data_id=77)
        bits = [n % 3 % 2 for n in range(100)]
        self.assertEqual(tx.scramble(d, tx.scramble(d, bits)), bits)
        self.assertNotEqual(tx.scramble(d, bits), bits)


class PrecodingTest(unittest.TestCase):

    def test_dft_keeps_power_and_inverts(self):
        d = Descriptor(format=FORMAT_3, prb_count=3)
        rng = np.random.default_rng(1)
        symbols = list(rng.normal(size=36) + 1j * rng.normal(size=36))
        precoded = np.array(tx.precode(d, symbols))
        self.assertAlmostEqual(np.sum(np.abs(precoded) ** 2), np.sum(np.abs(symbols) ** 2))
        self.assertTrue(np.allclose(np.fft.ifft(precoded) * np.sqrt(36), symbols))

    def test_covers_are_orthogonal(self):
        for length_4, size in ((0, 2), (1, 4)):
            rows = [[tx.cover(Descriptor(format=FORMAT_4, occ_length_4=length_4, occ_index=n), b)
                     for b in range(size)] for n in range(size)]
            product = np.array(rows) @ np.conj(np.array(rows)).T
            self.assertTrue(np.allclose(product, size * np.eye(size)))

    def test_cover_length_4_index_1(self):
        # 38.211 Table 6.3.2.6.3-2: +1 -j -1 +j
        d = Descriptor(format=FORMAT_4, occ_length_4=1, occ_index=1)
        self.assertTrue(np.allclose([tx.cover(d, b) for b in range(4)], [1, -1j, -1, 1j]))


if __name__ == "__main__":
    unittest.main()
