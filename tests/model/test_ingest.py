import unittest

from model.bluebottle import descriptor as dsc
from model.bluebottle import ingest as ing


def table():
    good = dsc.Descriptor(format=dsc.FORMAT_2, prb_count=2, symbol_count=2, start_symbol=12,
                          start_prb=5, hopping=1, second_hop_prb=40, grid_base=100)
    bad = dsc.Descriptor(format=dsc.FORMAT_3, prb_count=7, symbol_count=4)
    return [good.committed().word0(), bad.committed().word0()] + [0] * 126


class Classification(unittest.TestCase):

    def test_order_of_checks(self):
        model = ing.Ingest(table())
        self.assertEqual(model.beat(0, 12, 60), (ing.DROP_UNARMED, None))
        model.arm(2)
        self.assertEqual(model.beat(0, 12, 60), (ing.WRITTEN, 100))
        self.assertEqual(model.beat(0, 13, 480), (ing.WRITTEN, 112))
        self.assertEqual(model.beat(0, 13, 60), (ing.DROP_REGION, None))
        self.assertEqual(model.beat(0, 12, 61), (ing.DROP_REGION, None))
        self.assertEqual(model.beat(0, 11, 60), (ing.DROP_REGION, None))
        self.assertEqual(model.beat(1, 0, 0), (ing.DROP_USER, None))
        self.assertEqual(model.beat(2, 0, 0), (ing.DROP_USER, None))

    def test_last_closes(self):
        model = ing.Ingest(table())
        model.arm(1)
        self.assertEqual(model.beat(5, 0, 0, last=1), (ing.DROP_USER, None))
        self.assertEqual(model.beat(0, 12, 60), (ing.DROP_UNARMED, None))

    def test_tuser(self):
        self.assertEqual(ing.split_tuser(ing.join_tuser(93, 11, 3290)), (93, 11, 3290))


if __name__ == "__main__":
    unittest.main()
