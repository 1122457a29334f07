import math
import random
import unittest

import numpy as np

from model.bluebottle import descriptor as dsc
from model.bluebottle import estimator as est
from model.bluebottle.descriptor import Descriptor

QPSK = 11585


def axis_references(descriptor, generator):
    points = [(est.REFERENCE_ONE, 0), (0, est.REFERENCE_ONE),
              (-est.REFERENCE_ONE, 0), (0, -est.REFERENCE_ONE)]
    count = len(est.dmrs_subcarriers(descriptor))
    return [[generator.choice(points) for _ in range(count)]
            for _ in est.dmrs_symbol_list(descriptor)]


def qpsk_references(descriptor, generator):
    count = len(est.dmrs_subcarriers(descriptor))
    return [[(generator.choice((QPSK, -QPSK)), generator.choice((QPSK, -QPSK)))
             for _ in range(count)]
            for _ in est.dmrs_symbol_list(descriptor)]


def received(descriptor, references, channel, noise_power=0.0, seed=1):
    """rx of a channel given per [hop][prb][antenna] as complex, plus Gaussian noise."""
    rng = np.random.default_rng(seed)
    sigma = math.sqrt(noise_power / 2)
    prbs = descriptor.prb_count
    rx = [[[(0, 0)] * est.ANTENNAS for _ in range(12 * prbs)]
          for _ in range(descriptor.symbol_count)]
    subcarriers = est.dmrs_subcarriers(descriptor)
    for j, symbol in enumerate(est.dmrs_symbol_list(descriptor)):
        hop = dsc.hop_of_symbol(descriptor, symbol)
        for index, k in enumerate(subcarriers):
            ri, rq = references[j][index]
            reference = complex(ri, rq) / est.REFERENCE_ONE
            values = []
            for a in range(est.ANTENNAS):
                y = channel[hop][k // 12][a] * reference
                if sigma:
                    y += complex(rng.normal(0, sigma), rng.normal(0, sigma))
                values.append((est.saturate(round(y.real), 16), est.saturate(round(y.imag), 16)))
            rx[symbol][k] = values
    return rx


def random_channel(descriptor, generator, amplitude):
    return [[[complex(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
              for _ in range(est.ANTENNAS)]
             for _ in range(descriptor.prb_count)]
            for _ in range(est.hop_count(descriptor))]


USERS = [
    Descriptor(format=dsc.FORMAT_2, prb_count=3, symbol_count=1),
    Descriptor(format=dsc.FORMAT_2, prb_count=16, symbol_count=2),
    Descriptor(format=dsc.FORMAT_2, prb_count=2, symbol_count=2, hopping=1, second_hop_prb=40),
    Descriptor(format=dsc.FORMAT_3, prb_count=1, symbol_count=4),
    Descriptor(format=dsc.FORMAT_3, prb_count=4, symbol_count=8),
    Descriptor(format=dsc.FORMAT_3, prb_count=16, symbol_count=10, additional_dmrs=1),
    Descriptor(format=dsc.FORMAT_3, prb_count=5, symbol_count=14, additional_dmrs=1, hopping=1,
               second_hop_prb=100),
    Descriptor(format=dsc.FORMAT_4, prb_count=1, symbol_count=5, hopping=1, second_hop_prb=3),
]


class Geometry(unittest.TestCase):

    def test_group_sizes(self):
        self.assertEqual([est.group_size(d) for d in USERS], [4, 8, 4, 12, 24, 48, 24, 12])

    def test_every_hop_has_the_same_dmrs_count(self):
        for count in range(4, 15):
            for additional in (0, 1):
                for hopping in (0, 1):
                    d = Descriptor(format=dsc.FORMAT_3, symbol_count=count,
                                   additional_dmrs=additional, hopping=hopping)
                    hops = [dsc.hop_of_symbol(d, s) for s in est.dmrs_symbol_list(d)]
                    self.assertEqual(hops.count(0) * est.hop_count(d), len(hops), (count, additional, hopping))

    def test_word_count(self):
        self.assertEqual(est.estimate_word_count(USERS[2]), 8)
        self.assertEqual(est.estimate_word_count(USERS[5]), 32)


class Division(unittest.TestCase):

    def test_third_is_exact(self):
        u = np.arange(3 * (1 << 16), dtype=np.int64)
        self.assertTrue(np.array_equal((u * est.THIRD) >> est.THIRD_SHIFT, u // 3))

    def test_mean_rounds_half_up(self):
        generator = random.Random(3)
        for size in (4, 8, 12, 24, 48):
            unit = size << 14
            totals = [generator.randint(-size << 31, size << 31) for _ in range(3000)]
            totals += [m * unit + unit // 2 for m in range(-40, 40)]
            totals += [m * unit + unit // 2 - 1 for m in range(-40, 40)]
            totals += [32767 * unit, 32768 * unit, -32768 * unit, -32769 * unit]
            for total in totals:
                expected = est.saturate((total + unit // 2) // unit, 16)
                self.assertEqual(est.divide_sum(total, size), expected, (size, total))

    def test_noise_saturates(self):
        self.assertEqual(est.divide_noise(12 << 40, 12), (1 << 32) - 1)
        self.assertEqual(est.divide_noise(17, 12), 1)
        self.assertEqual(est.divide_noise(18, 12), 2)


class NoiselessChannel(unittest.TestCase):

    def test_axis_references(self):
        # Each DMRS symbol of a hop adds its own rounded share, so the error
        # grows to half an LSB a symbol.
        generator = random.Random(11)
        for d in USERS:
            references = axis_references(d, generator)
            channel = random_channel(d, generator, 20000)
            result = est.estimate(d, received(d, references, channel), references)
            self.assertEqual(result.noise, [0] * est.ANTENNAS, d)
            tolerance = est.symbols_per_hop(d) // 2
            for hop, per_hop in enumerate(channel):
                for prb, antennas in enumerate(per_hop):
                    for a, value in enumerate(antennas):
                        i, q = result.h[hop][prb][a]
                        self.assertLessEqual(abs(i - value.real), tolerance)
                        self.assertLessEqual(abs(q - value.imag), tolerance)

    def test_qpsk_references_within_rounding(self):
        generator = random.Random(12)
        for d in USERS:
            references = qpsk_references(d, generator)
            channel = random_channel(d, generator, 8000)
            result = est.estimate(d, received(d, references, channel), references)
            tolerance = 1 + est.symbols_per_hop(d) // 2
            for hop, per_hop in enumerate(channel):
                for prb, antennas in enumerate(per_hop):
                    for a, value in enumerate(antennas):
                        i, q = result.h[hop][prb][a]
                        self.assertLessEqual(abs(i - value.real), tolerance)
                        self.assertLessEqual(abs(q - value.imag), tolerance)
            self.assertLessEqual(max(result.noise), 2, d)

    def test_estimate_saturates(self):
        d = USERS[3]
        references = [[(est.REFERENCE_ONE, 0)] * 12]
        rx = [[[(32767, -32768)] * 4 for _ in range(12)] for _ in range(4)]
        rx[1] = [[(32767, -32768)] * 4 for _ in range(12)]
        result = est.estimate(d, rx, references)
        self.assertEqual(result.h[0][0][0], (32767, -32768))


class NoisyChannel(unittest.TestCase):

    def test_noise_power(self):
        generator = random.Random(21)
        for d, power in ((USERS[5], 400.0), (USERS[6], 2500.0), (USERS[1], 900.0)):
            references = qpsk_references(d, generator)
            channel = random_channel(d, generator, 3000)
            result = est.estimate(d, received(d, references, channel, power, seed=5), references)
            degrees = d.prb_count * len(est.dmrs_symbol_list(d)) * (est.dmrs_per_prb(d) - 1)
            spread = 1 / math.sqrt(degrees)
            mean = sum(result.noise) / est.ANTENNAS
            self.assertLess(abs(mean / power - 1), 1.5 * spread + 0.01, (d, result.noise))
            for value in result.noise:
                self.assertLess(abs(value / power - 1), 3 * spread + 0.01, (d, result.noise))


class Words(unittest.TestCase):

    def test_layout(self):
        d = USERS[2]
        h = [[[(a + 1, -(a + 1)) for a in range(4)] for _ in range(2)] for _ in range(2)]
        h[1][1][3] = (0x1234, -2)
        words = est.estimate_words(d, est.Estimate(h=h, noise=[0] * 4, residual=[0] * 4), 126)
        self.assertEqual(sorted(words), [0, 1, 2, 3, 4, 5, 126, 127])
        self.assertEqual(words[126], 0xFFFE0002FFFF0001)
        self.assertEqual(words[5], 0xFFFE1234FFFD0003)
        self.assertEqual(est.unpack_word(words[5]), [(3, -3), (0x1234, -2)])

    def test_grid_round_trip(self):
        d = Descriptor(format=dsc.FORMAT_2, prb_count=1, symbol_count=2, grid_base=1020)
        rx = [[[(s * 100 + k, -a) for a in range(4)] for k in range(12)] for s in range(2)]
        grid = {}
        for s in range(2):
            for pair in range(6):
                address = (d.grid_base + 6 * s + pair) % dsc.GRID_PAIRS
                grid[address] = est.grid_word([rx[s][2 * pair], rx[s][2 * pair + 1]])
        self.assertEqual(est.user_rx(d, grid), rx)


if __name__ == "__main__":
    unittest.main()
