import random
import unittest

from model.bluebottle import combiner as cmb
from model.bluebottle.descriptor import Descriptor, FORMAT_2, FORMAT_3, FORMAT_4


def rotate(channel, symbol):
    """channel * symbol with the symbol at unit 2^12, floored to received units."""
    hi, hq = channel
    xi, xq = symbol
    return (hi * xi - hq * xq) >> 12, (hi * xq + hq * xi) >> 12


def random_channel(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(4)]


class ReciprocalTest(unittest.TestCase):

    def test_mantissa_range(self):
        rng = random.Random(3)
        for _ in range(2000):
            value = rng.randint(1 << 16, (1 << 50) - 1)
            mantissa, exponent = cmb.reciprocal(value)
            self.assertTrue(1 << 15 <= mantissa < 1 << 16)
            exact = 2.0 ** (exponent + 16) / value
            self.assertLess(abs(mantissa - exact) / exact, 2.0 ** -14)

    def test_powers_of_two(self):
        self.assertEqual(cmb.reciprocal(1 << 16), (65535, 16))
        self.assertEqual(cmb.reciprocal((1 << 49) + 1), (65535, 49))

    def test_out_of_range(self):
        with self.assertRaises(ValueError):
            cmb.reciprocal((1 << 16) - 1)


class NoiseScaleTest(unittest.TestCase):

    def test_zero_noise_is_one(self):
        self.assertEqual(cmb.noise_scale([0, 0, 0, 0]), cmb.noise_scale([1, 1, 1, 1]))

    def test_common_exponent(self):
        ratios, common = cmb.noise_scale([1024, 2048, 1 << 31, (1 << 32) - 1])
        self.assertEqual(common, 26)
        self.assertEqual(ratios[0], 65535)
        self.assertEqual(ratios[1], 32768)
        self.assertEqual(ratios[2:], [0, 0])


class WeightTest(unittest.TestCase):

    def test_normalization_shift(self):
        self.assertEqual(cmb.normalization_shift([(0, 0)] * 4), 15)
        self.assertEqual(cmb.normalization_shift([(-1, 0)] * 4), 15)
        self.assertEqual(cmb.normalization_shift([(-32768, 0)] + [(0, 0)] * 3), 0)
        self.assertEqual(cmb.normalization_shift([(8191, 0)] + [(0, 0)] * 3), 2)
        for value in (-32768, 32767, -16385, 16384, -1, 1, 8191):
            scaled = cmb.normalize(value, cmb.normalization_shift([(value, 0)] + [(0, 0)] * 3))
            self.assertTrue(-(1 << 14) <= scaled < 1 << 14)

    def test_zero_channel(self):
        ratios, common = cmb.noise_scale([100] * 4)
        weights = cmb.prb_weights([(0, 0)] * 4, ratios, common)
        self.assertEqual(weights.gain, 16)
        self.assertEqual(weights.weights, [(0, 0)] * 4)
        self.assertEqual(cmb.combine_re(weights, [(1000, -1000)] * 4), (0, 0))

    def test_gain_matches_snr(self):
        rng = random.Random(5)
        for _ in range(200):
            channel = random_channel(rng, 3000)
            noise = [rng.randint(1 << 16, 1 << 24) for _ in range(4)]
            ratios, common = cmb.noise_scale(noise)
            weights = cmb.prb_weights(channel, ratios, common)
            exact = 1 + sum((i * i + q * q) / n for (i, q), n in zip(channel, noise))
            self.assertLess(abs(weights.gain / 16 - exact), 0.001 * exact + 1 / 16)

    def test_gain_monotonic_in_snr(self):
        channel = [(2000, -700), (300, 1500), (-900, -900), (50, 20)]
        gains = []
        for noise in [1 << e for e in range(31, 2, -1)]:
            ratios, common = cmb.noise_scale([noise] * 4)
            gains.append(cmb.prb_weights(channel, ratios, common).gain)
        self.assertEqual(gains, sorted(gains))
        self.assertEqual(gains[0], 16)
        self.assertEqual(gains[-1], cmb.GAIN_MAX)

    def test_extreme_values(self):
        channel = [(-32768, -32768)] * 4
        for noise in ([0] * 4, [(1 << 32) - 1] * 4, [0, 1, (1 << 32) - 1, 7]):
            ratios, common = cmb.noise_scale(noise)
            weights = cmb.prb_weights(channel, ratios, common)
            for value in cmb.combine_re(weights, [(32767, -32768)] * 4):
                self.assertTrue(-32768 <= value <= 32767)
            for wi, wq in weights.weights:
                self.assertTrue(-32768 <= wi <= 32767 and -32768 <= wq <= 32767)


class CombineTest(unittest.TestCase):

    def flat_case(self, descriptor, rng, amplitude, noise):
        hops = 2 if descriptor.hopping else 1
        channel = [random_channel(rng, amplitude) for _ in range(hops)]
        estimates = [[channel[hop]] * descriptor.prb_count for hop in range(hops)]
        symbols = []
        rx = []
        for symbol in range(descriptor.symbol_count):
            hop = 1 if descriptor.hopping and symbol >= descriptor.symbol_count // 2 else 0
            row_symbols = []
            row = []
            for _ in range(12 * descriptor.prb_count):
                value = (rng.choice((-2896, 2896)), rng.choice((-2896, 2896)))
                row_symbols.append(value)
                row.append([rotate(h, value) for h in channel[hop]])
            symbols.append(row_symbols)
            rx.append(row)
        return cmb.combine(descriptor, estimates, noise, rx), symbols

    def test_noiseless_flat_channel(self):
        rng = random.Random(7)
        descriptor = Descriptor(format=FORMAT_3, prb_count=2, symbol_count=8, hopping=1)
        samples, symbols = self.flat_case(descriptor, rng, 12000, [0] * 4)
        expected = [symbols[s][k] for s in (0, 2, 3, 4, 6, 7) for k in range(24)]
        self.assertEqual(len(samples), len(expected))
        for sample, (xi, xq) in zip(samples, expected):
            self.assertLessEqual(abs(sample.i - xi), 2)
            self.assertLessEqual(abs(sample.q - xq), 2)
            self.assertEqual(sample.gain, cmb.GAIN_MAX)

    def test_stream_order_and_flags_format2(self):
        rng = random.Random(11)
        descriptor = Descriptor(format=FORMAT_2, prb_count=3, symbol_count=2, hopping=1)
        samples, symbols = self.flat_case(descriptor, rng, 4000, [16] * 4)
        self.assertEqual(len(samples), 2 * 3 * 8)
        self.assertEqual([i for i, s in enumerate(samples) if s.last_symbol], [23, 47])
        self.assertEqual([i for i, s in enumerate(samples) if s.last_user], [47])
        data = [k for k in range(36) if k % 12 not in (1, 4, 7, 10)]
        for sample, k in zip(samples[24:], data):
            self.assertLessEqual(abs(sample.i - symbols[1][k][0]), 4)

    def test_format4_data_symbols(self):
        rng = random.Random(13)
        descriptor = Descriptor(format=FORMAT_4, prb_count=1, symbol_count=14, additional_dmrs=1)
        samples, _ = self.flat_case(descriptor, rng, 4000, [100] * 4)
        self.assertEqual(len(samples), 10 * 12)
        self.assertEqual(sum(s.last_symbol for s in samples), 10)


if __name__ == "__main__":
    unittest.main()
