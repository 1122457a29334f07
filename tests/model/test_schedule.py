import unittest

import numpy as np

from model.bluebottle import descriptor as dsc
from model.bluebottle import schedule
from model.bluebottle import workload


class ScheduleTest(unittest.TestCase):
    def setUp(self):
        plans = workload.workload_slots(np.random.default_rng(1))
        self.slots = [[u.descriptor for u in plan.users if dsc.range_check(u.descriptor)] for plan in plans]

    def test_users_in_order(self):
        timings, done = schedule.slot_schedule(self.slots[0])
        for earlier, later in zip(timings, timings[1:]):
            self.assertLess(earlier.estimator_start, later.estimator_start)
            self.assertLess(earlier.estimator_done, later.estimator_done)
            self.assertLessEqual(earlier.combiner_done, later.combiner_start)
        self.assertEqual(done, max(t.output_done for t in timings))

    def test_estimator_runs_ahead(self):
        timings, _ = schedule.slot_schedule(self.slots[3])
        overlapped = sum(1 for a, b in zip(timings, timings[1:]) if b.estimator_start < a.combiner_done)
        self.assertGreater(overlapped, 100)

    def test_one_lane_is_slower(self):
        for descriptors in self.slots:
            self.assertGreater(schedule.slot_schedule(descriptors, 1)[1], schedule.slot_schedule(descriptors, 2)[1])

    def test_full_ring_waits_for_release(self):
        large = dsc.Descriptor(format=dsc.FORMAT_3, prb_count=16, symbol_count=8, hopping=1, start_prb=0, second_hop_prb=20)
        timings, _ = schedule.slot_schedule([large, large, large])
        self.assertGreaterEqual(timings[2].estimator_start, timings[0].combiner_done)


if __name__ == "__main__":
    unittest.main()
