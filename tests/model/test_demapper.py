import random
import unittest

from model.bluebottle import demapper as dm
from model.bluebottle import descriptor as dsc
from model.bluebottle.descriptor import Descriptor
from model.bluebottle.gold import gold_bits

UNIT = 1 << 12
QPSK_AMPLITUDE = 2896        # 2^12 / sqrt(2)
GAIN_10 = 160                # 10 in U12.4

# 38.212 Table 6.3.1.6-1: duration, DMRS symbols, UCI symbol sets
UCI_SYMBOL_SETS = [
    (4, (1,), ((0, 2), (3,))),
    (4, (0, 2), ((1, 3),)),
    (5, (0, 3), ((1, 2, 4),)),
    (6, (1, 4), ((0, 2, 3, 5),)),
    (7, (1, 4), ((0, 2, 3, 5), (6,))),
    (8, (1, 5), ((0, 2, 4, 6), (3, 7))),
    (9, (1, 6), ((0, 2, 5, 7), (3, 4, 8))),
    (10, (2, 7), ((1, 3, 6, 8), (0, 4, 5, 9))),
    (10, (1, 3, 6, 8), ((0, 2, 4, 5, 7, 9),)),
    (11, (2, 7), ((1, 3, 6, 8), (0, 4, 5, 9), (10,))),
    (11, (1, 3, 6, 9), ((0, 2, 4, 5, 7, 8, 10),)),
    (12, (2, 8), ((1, 3, 7, 9), (0, 4, 6, 10), (5, 11))),
    (12, (1, 4, 7, 10), ((0, 2, 3, 5, 6, 8, 9, 11),)),
    (13, (2, 9), ((1, 3, 8, 10), (0, 4, 7, 11), (5, 6, 12))),
    (13, (1, 4, 7, 11), ((0, 2, 3, 5, 6, 8, 10, 12), (9,))),
    (14, (3, 10), ((2, 4, 9, 11), (1, 5, 8, 12), (0, 6, 7, 13))),
    (14, (1, 5, 8, 12), ((0, 2, 4, 6, 7, 9, 11, 13), (3, 10))),
]


def descriptor_for(symbols, dmrs, **changes):
    """A format 3 descriptor whose DMRS symbols are the given ones."""
    values = dict(format=dsc.FORMAT_3, prb_count=1, symbol_count=symbols)
    if symbols == 4:
        values["hopping"] = int(dmrs == (0, 2))
    elif len(dmrs) == 4:
        values["additional_dmrs"] = 1
    values.update(changes)
    return Descriptor(**values)


def table_split(symbols, dmrs, sets, part1_bits, order, per_symbol):
    """Part of every coded bit, following the pseudo-code of 38.212 clause 6.3.1.6."""
    sizes = [len(s) for s in sets]
    j = 0
    while sum(sizes[:j + 1]) * per_symbol * order < part1_bits:
        j += 1
    left = part1_bits - sum(sizes[:j]) * per_symbol * order
    n_bar = left // (sizes[j] * order)
    m = (left // order) % sizes[j]
    parts = []
    for symbol in range(symbols):
        if symbol in dmrs:
            continue
        if any(symbol in s for s in sets[:j]):
            count = per_symbol
        elif symbol in sets[j]:
            gamma = 1 if m > 0 else 0
            m -= 1
            count = n_bar + gamma
        else:
            count = 0
        parts += [0] * (count * order) + [1] * ((per_symbol - count) * order)
    return parts


def modulate(descriptor, bits):
    """(i, q) at unit magnitude 2^12 per 38.211 clauses 5.1.1 and 5.1.3."""
    if dm.modulation_order(descriptor) == 2:
        return [(QPSK_AMPLITUDE * (1 - 2 * bits[n]), QPSK_AMPLITUDE * (1 - 2 * bits[n + 1]))
                for n in range(0, len(bits), 2)]
    symbols = []
    for n, bit in enumerate(bits):
        value = QPSK_AMPLITUDE * (1 - 2 * bit)
        # e^(j pi/2) rotates (v, v) to (-v, v)
        symbols.append((-value, value) if n % 2 else (value, value))
    return symbols


def transmit(descriptor, part1, part2, gain=GAIN_10):
    """Multiplex, scramble and modulate two payloads as a UE would."""
    sources = (iter(part1), iter(part2))
    coded = [next(sources[field]) for field in dm.field_of_bits(descriptor)]
    scrambling = gold_bits(dm.scrambling_init(descriptor), 0, len(coded))
    scrambled = [b ^ c for b, c in zip(coded, scrambling)]
    return [(i, q, gain) for i, q in modulate(descriptor, scrambled)]


def random_bits(generator, count):
    return [generator.getrandbits(1) for _ in range(count)]


def signs(llrs):
    return [0 if value > 0 else 1 for value in llrs]


class Arithmetic(unittest.TestCase):

    def test_round_half_up(self):
        self.assertEqual(dm.round_shift(8191, 14), 0)
        self.assertEqual(dm.round_shift(8192, 14), 1)
        self.assertEqual(dm.round_shift(-8192, 14), 0)
        self.assertEqual(dm.round_shift(-8193, 14), -1)

    def test_saturation_is_symmetric(self):
        self.assertEqual(dm.llr(UNIT * 4, 0xFFFF, dm.QPSK_SHIFT), 31)
        self.assertEqual(dm.llr(-UNIT * 4, 0xFFFF, dm.QPSK_SHIFT), -31)
        self.assertEqual(dm.llr(-(1 << 15), 0xFFFF, dm.QPSK_SHIFT), -31)
        self.assertEqual(dm.llr(-32 << 14, 1, dm.QPSK_SHIFT), -31)

    def test_noiseless_magnitude(self):
        self.assertEqual(dm.llr(QPSK_AMPLITUDE, GAIN_10, dm.QPSK_SHIFT), 28)
        self.assertEqual(dm.llr(2 * QPSK_AMPLITUDE, GAIN_10, dm.BPSK_SHIFT), 28)


class Signs(unittest.TestCase):

    def check_user(self, descriptor, seed):
        generator = random.Random(seed)
        total = dsc.total_coded_bits(descriptor)
        first = min(descriptor.part1_bits, total)
        if descriptor.format != dsc.FORMAT_2:
            first -= first % dm.modulation_order(descriptor)
        part1 = random_bits(generator, first)
        part2 = random_bits(generator, total - first)
        received = dm.demap(descriptor, 0, transmit(descriptor, part1, part2))
        self.assertEqual(signs(received[0]), part1)
        self.assertEqual(signs(received[1]), part2)
        self.assertEqual({abs(value) for value in received[0] + received[1]}, {28})

    def test_qpsk_format2(self):
        d = Descriptor(format=dsc.FORMAT_2, prb_count=3, symbol_count=2, rnti=0x4601, data_id=17,
                       part1_bits=35)
        self.check_user(d, 1)

    def test_qpsk_format3(self):
        d = descriptor_for(14, (3, 10), prb_count=2, rnti=0xBEEF, data_id=1000, part1_bits=300)
        self.check_user(d, 2)

    def test_bpsk_format3(self):
        d = descriptor_for(9, (1, 6), prb_count=4, pi2bpsk=1, rnti=0x1234, data_id=3, part1_bits=77)
        self.check_user(d, 3)

    def test_bpsk_format4_counts_across_symbols(self):
        # Three symbols per data symbol, so the pi/2 rotation alternates across symbol boundaries
        d = descriptor_for(7, (1, 4), format=dsc.FORMAT_4, occ_length_4=1, pi2bpsk=1, rnti=77,
                           data_id=512, part1_bits=7)
        self.check_user(d, 4)

    def test_descrambling_is_its_own_inverse(self):
        d = Descriptor(format=dsc.FORMAT_2, prb_count=2, symbol_count=1, rnti=0x0101, data_id=9,
                       part1_bits=32)
        scrambling = gold_bits(dm.scrambling_init(d), 0, 32)
        payload = random_bits(random.Random(6), 32)
        scrambled = [b ^ c for b, c in zip(payload, scrambling)]
        plain = [(i, q, GAIN_10) for i, q in modulate(d, payload)]
        twice = [(i, q, GAIN_10) for i, q in modulate(d, scrambled)]
        self.assertEqual(signs(dm.demap(d, 0, twice)[0]), payload)
        self.assertEqual(signs(dm.demap(d, 0, plain)[0]), scrambled)


class FieldSplit(unittest.TestCase):

    def test_symbol_sets_match_table(self):
        for symbols, dmrs, sets in UCI_SYMBOL_SETS:
            with self.subTest(symbols=symbols, dmrs=dmrs):
                d = descriptor_for(symbols, dmrs)
                self.assertEqual(dsc.dmrs_symbols(d), dmrs)
                expected = [j for symbol in dsc.data_symbols(d) for j, s in enumerate(sets) if symbol in s]
                self.assertEqual(dm.symbol_sets(d), expected)

    def test_split_matches_standard(self):
        generator = random.Random(11)
        for symbols, dmrs, sets in UCI_SYMBOL_SETS:
            for prb_count, bpsk, occ in ((1, 0, None), (3, 1, None), (16, 0, None), (1, 1, 1), (1, 0, 0)):
                changes = dict(prb_count=prb_count, pi2bpsk=bpsk)
                if occ is not None:
                    changes.update(format=dsc.FORMAT_4, occ_length_4=occ)
                d = descriptor_for(symbols, dmrs, **changes)
                order = dm.modulation_order(d)
                total = dsc.total_coded_bits(d)
                per_symbol = dm.subcarriers_per_symbol(d)
                for part1_bits in {0, order, total, total - order, generator.randrange(0, total + 1, order)}:
                    d.part1_bits = part1_bits
                    with self.subTest(symbols=symbols, dmrs=dmrs, prb_count=prb_count, bpsk=bpsk,
                                      occ=occ, part1_bits=part1_bits):
                        expected = table_split(symbols, dmrs, sets, part1_bits, order, per_symbol)
                        self.assertEqual(dm.field_of_bits(d), expected)

    def test_worked_case(self):
        # 14 symbols, one PRB of QPSK, 106 part 1 bits: set 0 full (96 bits), then
        # 10 bits over the four symbols of set 1, the first of them taking 2 subcarriers
        d = descriptor_for(14, (3, 10), part1_bits=106)
        self.assertEqual(dm.part1_subcarriers(d), [0, 2, 12, 12, 1, 0, 0, 1, 12, 12, 1, 0])

    def test_odd_part1_with_qpsk(self):
        d = descriptor_for(8, (1, 5), part1_bits=51)
        self.assertEqual(dm.field_of_bits(d).count(0), 50)

    def test_format2_is_part1_then_part2(self):
        d = Descriptor(format=dsc.FORMAT_2, prb_count=1, symbol_count=2, part1_bits=13)
        self.assertEqual(dm.field_of_bits(d), [0] * 13 + [1] * 19)

    def test_tags(self):
        self.assertEqual(dm.field_tags(Descriptor(part1_is_harq=1)), (0, 2))
        self.assertEqual(dm.field_tags(Descriptor(part1_is_harq=0)), (1, 2))
        self.assertEqual(dm.user_fields(5, Descriptor(part1_is_harq=1), ([], [1, 2])), [(5, 2, [1, 2])])


if __name__ == "__main__":
    unittest.main()
