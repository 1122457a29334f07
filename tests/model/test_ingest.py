import unittest

from model.bluebottle import descriptor
from model.bluebottle import ingest


def table():
    good = descriptor.Descriptor(format=descriptor.FORMAT_2, prb_count=2, symbol_count=2, start_symbol=12,
                          start_prb=5, hopping=1, second_hop_prb=40, grid_base=100)
    bad = descriptor.Descriptor(format=descriptor.FORMAT_3, prb_count=7, symbol_count=4)
    return [good.committed().word0(), bad.committed().word0()] + [0] * 126


class Classification(unittest.TestCase):

    def test_order_of_checks(self):
        model = ingest.Ingest(table())
        self.assertEqual(model.beat(0, 12, 60), (ingest.DROP_UNARMED, None))
        model.arm(2)
        self.assertEqual(model.beat(0, 12, 60), (ingest.WRITTEN, 100))
        self.assertEqual(model.beat(0, 13, 480), (ingest.WRITTEN, 112))
        self.assertEqual(model.beat(0, 13, 60), (ingest.DROP_REGION, None))
        self.assertEqual(model.beat(0, 12, 61), (ingest.DROP_REGION, None))
        self.assertEqual(model.beat(0, 11, 60), (ingest.DROP_REGION, None))
        self.assertEqual(model.beat(1, 0, 0), (ingest.DROP_USER, None))
        self.assertEqual(model.beat(2, 0, 0), (ingest.DROP_USER, None))

    def test_last_closes(self):
        model = ingest.Ingest(table())
        model.arm(1)
        self.assertEqual(model.beat(5, 0, 0, last=1), (ingest.DROP_USER, None))
        self.assertEqual(model.beat(0, 12, 60), (ingest.DROP_UNARMED, None))

    def test_tuser(self):
        self.assertEqual(ingest.split_tuser(ingest.join_tuser(93, 11, 3290)), (93, 11, 3290))


if __name__ == "__main__":
    unittest.main()
