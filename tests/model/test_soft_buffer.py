import random
import unittest

from model.bluebottle import soft_buffer as sb


class Words(unittest.TestCase):

    def test_header_layout(self):
        self.assertEqual(sb.header_word(0x55, 2, 0x1ABC), (0b111 << 36) | (0x1ABC << 9) | (2 << 7) | 0x55)

    def test_partial_last_word_is_zero_filled(self):
        llrs = list(range(1, 17))
        words = sb.field_words(4, 1, llrs)
        self.assertEqual(len(words), 4)
        self.assertEqual(words[0], sb.header_word(4, 1, 16))
        self.assertEqual(words[3] >> 36, sb.CODE_DATA)
        self.assertEqual(words[3] & ((1 << 36) - 1), 13 | 14 << 6 | 15 << 12 | 16 << 18)

    def test_negative_llrs_are_six_bit(self):
        self.assertEqual(sb.pack_llrs([-1, -31]), 0x3F | (33 << 6))

    def test_empty_field_has_no_words(self):
        self.assertEqual(sb.field_words(1, 2, []), [])


class Beats(unittest.TestCase):

    def test_counts_and_last(self):
        result = sb.beats([(3, 0, [1] * 16), (3, 2, [2] * 6)])
        self.assertEqual([(tuser >> 9, tlast) for _, tuser, tlast in result],
                         [(6, 0), (6, 0), (4, 1), (6, 1)])
        self.assertEqual({tuser & 0x1FF for _, tuser, _ in result[:3]}, {3})
        self.assertEqual(result[3][1] & 0x1FF, 2 << 7 | 3)

    def test_one_beat_per_data_word(self):
        fields = [(1, 1, [5] * 13), (2, 0, [-7] * 1)]
        data = [word for word in sb.ring_words(fields) if word >> 36 == sb.CODE_DATA]
        self.assertEqual([tdata for tdata, _, _ in sb.beats(fields)], [word & ((1 << 36) - 1) for word in data])

    def test_round_trip(self):
        generator = random.Random(3)
        fields = []
        for user in range(20):
            for tag in (generator.choice((0, 1)), 2):
                count = generator.randrange(1, 200)
                fields.append((user, tag, [generator.randint(-31, 31) for _ in range(count)]))
        self.assertEqual(sb.unpack_beats(sb.beats(fields)), fields)


if __name__ == "__main__":
    unittest.main()
