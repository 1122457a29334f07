import pathlib
import re
import unittest

import numpy as np

from model.bluebottle import deprecoder
from model.bluebottle import deprecoder_schedule
from model.bluebottle.deprecoder import Sample

UNIT = 1 << 12


def to_pairs(values):
    return [(int(round(v.real)), int(round(v.imag))) for v in values]


def to_complex(pairs):
    return np.array([complex(re, im) for re, im in pairs])


def qpsk(rng, count):
    bits = rng.integers(0, 2, size=(count, 2))
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) * UNIT / np.sqrt(2)


def precode(symbols):
    """Transform precoding of 38.211 clause 6.3.2.6.4 at unit magnitude 2^12."""
    return np.fft.fft(symbols) / np.sqrt(len(symbols))


def cover(occ_length_4, occ_index):
    """w_n(k) of 38.211 tables 6.3.2.6.3-1 and 6.3.2.6.3-2."""
    spreading = 4 if occ_length_4 else 2
    block = 12 // spreading
    return np.array([np.exp(-2j * np.pi * occ_index * (k // block) / spreading)
                     for k in range(12)])


def twiddle_exponents(prb_count):
    """Every twiddle exponent of the inverse DFT of 12 M points, modulo N."""
    size = 12 * prb_count
    first, second = deprecoder.FACTORS[prb_count]
    exponents = set()
    if second > 1:
        exponents |= {12 * q * k_a % size for q in range(second) for k_a in range(first)}
    exponents |= {n2 * k1 % size for n2 in range(12) for k1 in range(prb_count)}
    exponents |= {prb_count * q * k_a % size for q in range(4) for k_a in range(3)}
    return exponents


class InverseDftTest(unittest.TestCase):

    def test_matches_floating_point_for_every_prb_count(self):
        rng = np.random.default_rng(7)
        for prb_count in deprecoder.PRB_COUNTS:
            size = 12 * prb_count
            for _ in range(4):
                symbols = qpsk(rng, size)
                received = to_pairs(precode(symbols))
                result = to_complex(deprecoder.inverse_dft(received, prb_count))
                reference = np.fft.ifft(to_complex(received)) * np.sqrt(size)
                error = np.abs(result - reference)
                with self.subTest(prb_count=prb_count):
                    self.assertLess(error.max(), 12.0)
                    self.assertLess(np.sqrt(np.mean(error ** 2)), 3.0)

    def test_single_tone_gives_flat_phase_ramp(self):
        for prb_count in deprecoder.PRB_COUNTS:
            size = 12 * prb_count
            tone = 5 % size
            amplitude = 8000
            received = [(amplitude, 0) if k == tone else (0, 0) for k in range(size)]
            result = to_complex(deprecoder.inverse_dft(received, prb_count))
            expected = (amplitude / np.sqrt(size)
                        * np.exp(2j * np.pi * tone * np.arange(size) / size))
            with self.subTest(prb_count=prb_count):
                self.assertLess(np.abs(result - expected).max(), 4.0)

    def test_constant_input_gives_single_symbol(self):
        for prb_count in (1, 9, 16):
            size = 12 * prb_count
            level = 2000
            result = to_complex(deprecoder.inverse_dft([(level, -level)] * size, prb_count))
            expected = np.zeros(size, dtype=complex)
            expected[0] = complex(level, -level) * np.sqrt(size)
            with self.subTest(prb_count=prb_count):
                self.assertLess(np.abs(result - expected).max(), 8.0)

    def test_twiddle_table_symmetry(self):
        for prb_count in deprecoder.PRB_COUNTS:
            size = 12 * prb_count
            for index in range(size):
                re, im = deprecoder.twiddle(prb_count, index)
                angle = 2 * np.pi * index / size
                self.assertLessEqual(abs(re - np.cos(angle) * 16384), 0.5)
                self.assertLessEqual(abs(im - np.sin(angle) * 16384), 0.5)

    def test_rtl_twiddle_table_holds_every_reachable_entry(self):
        table = {}
        source = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "deprecoder_twiddle.sv"
        for match in re.finditer(r"\{5'd(\d+), 6'd(\d+)\}: value = \{16'h([0-9a-f]{4}), 16'h([0-9a-f]{4})\}",
                                 source.read_text()):
            table[(int(match[1]), int(match[2]))] = (int(match[3], 16), int(match[4], 16))
        reached = {}
        for prb_count in deprecoder.PRB_COUNTS:
            quarter = 3 * prb_count
            for exponent in twiddle_exponents(prb_count):
                remainder = exponent % quarter
                if remainder:
                    reached[(prb_count, remainder)] = deprecoder.twiddle_quarter(prb_count)[remainder]
        self.assertEqual(table, reached)

    def test_saturates_instead_of_wrapping(self):
        size = 12 * 16
        result = deprecoder.inverse_dft([(32767, 32767)] * size, 16)
        self.assertEqual(result[0], (32767, 32767))


class DespreadTest(unittest.TestCase):

    def test_recovers_symbols_for_every_cover(self):
        rng = np.random.default_rng(3)
        for occ_length_4 in (0, 1):
            spreading = 4 if occ_length_4 else 2
            for occ_index in range(spreading):
                symbols = qpsk(rng, 12 // spreading)
                spread = np.tile(symbols, spreading) * cover(occ_length_4, occ_index)
                received = to_pairs(precode(spread))
                values = deprecoder.inverse_dft(received, 1)
                result = to_complex(deprecoder.despread(values, occ_length_4, occ_index))
                with self.subTest(occ_length_4=occ_length_4, occ_index=occ_index):
                    self.assertLess(np.abs(result - symbols).max(), 3.0)

    def test_other_cover_is_rejected(self):
        rng = np.random.default_rng(4)
        symbols = qpsk(rng, 3)
        spread = np.tile(symbols, 4) * cover(1, 1)
        values = deprecoder.inverse_dft(to_pairs(precode(spread)), 1)
        result = to_complex(deprecoder.despread(values, 1, 3))
        self.assertLess(np.abs(result).max(), 3.0)


class GainTest(unittest.TestCase):

    def test_mean_of_equal_gains_is_exact(self):
        for prb_count in deprecoder.PRB_COUNTS:
            for gain in (0, 1, 16, 12345, 65535):
                self.assertEqual(deprecoder.gain_mean([gain] * 12 * prb_count), gain)

    def test_mean_rounds_half_up(self):
        gains = [0] * 11 + [6]
        self.assertEqual(deprecoder.gain_mean(gains), 1)
        gains = [0] * 11 + [5]
        self.assertEqual(deprecoder.gain_mean(gains), 0)

    def test_mean_equals_exact_rounded_division(self):
        rng = np.random.default_rng(6)
        for prb_count in deprecoder.PRB_COUNTS:
            size = 12 * prb_count
            for _ in range(200):
                gains = [int(g) for g in rng.integers(0, 65536, size)]
                total = sum(gains)
                self.assertEqual(deprecoder.gain_mean(gains), (2 * total + size) // (2 * size))


class StreamTest(unittest.TestCase):

    def test_users_keep_order_and_flags(self):
        rng = np.random.default_rng(5)
        samples = []
        for k in range(16):
            samples.append(Sample(k, -k, 100 + k, int(k in (7, 15)), int(k == 15),
                                  deprecoder.FORMAT_2, 1))
        for symbol in range(2):
            values = to_pairs(precode(qpsk(rng, 24)))
            for k, (re, im) in enumerate(values):
                samples.append(Sample(re, im, 64, int(k == 23),
                                      int(symbol == 1 and k == 23), deprecoder.FORMAT_3, 2))
        values = to_pairs(precode(np.tile(qpsk(rng, 3), 4) * cover(1, 2)))
        for k, (re, im) in enumerate(values):
            samples.append(Sample(re, im, 32, int(k == 11), int(k == 11),
                                  deprecoder.FORMAT_4, 1, 1, 2))
        output = deprecoder.deprecode(samples)
        self.assertEqual(len(output), 16 + 48 + 3)
        self.assertEqual(output[:16], [(s.i, s.q, s.gain, s.last_symbol, s.last_user)
                                       for s in samples[:16]])
        flags = [(o[3], o[4]) for o in output[16:]]
        self.assertEqual(flags.count((1, 1)), 2)
        self.assertEqual(flags.count((1, 0)), 1)
        self.assertEqual(output[16 + 23][3:], (1, 0))
        self.assertTrue(all(o[2] == 64 for o in output[16:64]))
        self.assertTrue(all(o[2] == 32 for o in output[64:]))


def replay_sweeps(samples, prb_count):
    """Run the engine's sweeps on the model's arithmetic and read the result out."""
    ring = {}
    for n, sample in enumerate(samples):
        row, column = divmod(n, 12)
        ring.setdefault((row, column // 2), [(0, 0), (0, 0)])[column % 2] = sample
    for stage, words, exponents in deprecoder_schedule.sweep_groups(prb_count):
        points = []
        for (row, word), pair in zip(words, exponents):
            halves = ring.get((row, word), [(0, 0), (0, 0)]) if row < prb_count else [(0, 0), (0, 0)]
            points.append([deprecoder.twiddle_multiply(halves[half], deprecoder.twiddle(prb_count, pair[half]))
                           for half in range(2)])
        if stage == 3:
            first = deprecoder.butterfly(points[0] + points[1])
            second = deprecoder.butterfly(points[2] + points[3])
        else:
            first = deprecoder.butterfly([point[0] for point in points])
            second = deprecoder.butterfly([point[1] for point in points])
        for slot, address in enumerate(words):
            ring[address] = [first[slot], second[slot]]
    scale = (deprecoder.output_scale(prb_count), 0)
    result = [None] * (12 * prb_count)
    for k2 in range(12):
        for pair in range((prb_count + 1) // 2):
            row = deprecoder_schedule.sweep_row(prb_count, pair, k2)
            halves = ring[(row, 2 * (k2 % 3) + k2 // 3 % 2)]
            for half in range(2 if 2 * pair + 1 < prb_count else 1):
                result[2 * pair + half + prb_count * k2] = deprecoder.twiddle_multiply(halves[half], scale)
    return result


class ScheduleTest(unittest.TestCase):

    def test_every_symbol_leaves_in_order(self):
        arrivals = [(400, 192, 1), (800, 192, 1), (830, 12, 1), (900, 16, 0), (960, 12, 2, 4)]
        for lanes in (1, 2):
            timing = deprecoder_schedule.simulate(arrivals, sample_interval=4 // lanes)
            done = [item.output_done for item in timing]
            with self.subTest(lanes=lanes):
                self.assertTrue(all(value is not None for value in done))
                self.assertEqual(done, sorted(done))
                self.assertEqual(deprecoder_schedule.symbol_timing(arrivals, 4 // lanes), done)

    def test_readout_reads_each_word_once(self):
        for prb_count in deprecoder.PRB_COUNTS:
            for sweep in (False, True):
                words = deprecoder_schedule.readout_words(prb_count, sweep=sweep)
                self.assertEqual(sum(samples for _, samples in words), 12 * prb_count)

    def test_sweeps_are_the_inverse_dft(self):
        rng = np.random.default_rng(8)
        for prb_count in deprecoder.PRB_COUNTS:
            for level in (3000, 32767):
                samples = [(int(re), int(im)) for re, im in rng.integers(-level, level + 1, size=(12 * prb_count, 2))]
                with self.subTest(prb_count=prb_count, level=level):
                    self.assertEqual(replay_sweeps(samples, prb_count), deprecoder.inverse_dft(samples, prb_count))

    def test_sweeps_write_every_word_once_a_stage(self):
        for prb_count in deprecoder.PRB_COUNTS:
            stages = {}
            for stage, words, _ in deprecoder_schedule.sweep_groups(prb_count):
                stages.setdefault(stage, []).extend(words)
            rows = range(prb_count + prb_count % 2)
            for stage, words in stages.items():
                expected = [(row, word) for row in (rows if stage == 3 else range(prb_count)) for word in range(6)]
                with self.subTest(prb_count=prb_count, stage=stage):
                    self.assertEqual(sorted(words), expected)

    def test_one_lane_holds_the_combiner_pace(self):
        for prb_count in (1, 5, 15, 16):
            cycles, _, stall = deprecoder_schedule.sustained_cycles(prb_count, sample_interval=4)
            with self.subTest(prb_count=prb_count):
                self.assertLessEqual(cycles, 4 * 12 * prb_count)
                self.assertEqual(stall, 0)

    def test_batches_cover_the_symbol(self):
        for prb_count in deprecoder.PRB_COUNTS:
            items = deprecoder_schedule.batches(prb_count)
            pass_one = [item for item in items if item[0] == 1]
            pass_two = [item for item in items if item[0] == 2]
            if prb_count > 1:
                self.assertEqual(sum(item[1] for item in pass_one), 12)
            self.assertEqual(sum(item[1] for item in pass_two), prb_count)


if __name__ == "__main__":
    unittest.main()
