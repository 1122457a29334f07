import unittest

from model.bluebottle.grid_memory import GridMemory


class Arbitration(unittest.TestCase):

    def test_write_then_read_two_cycles_later(self):
        grid = GridMemory()
        grid.cycle(5, 0xAB, None, None)
        self.assertEqual(grid.cycle(None, 0, 5, None)[2], (False, None))
        self.assertEqual(grid.cycle(None, 0, None, None)[2], (False, None))
        self.assertEqual(grid.cycle(None, 0, None, None)[2], (True, 0xAB))

    def test_priorities(self):
        grid = GridMemory()
        self.assertEqual(grid.ready(4, 8, 12), (False, False))
        self.assertEqual(grid.ready(None, 8, 12), (True, False))
        self.assertEqual(grid.ready(None, 8, 13), (True, True))
        self.assertEqual(grid.ready(1, 8, 13), (True, False))


if __name__ == "__main__":
    unittest.main()
