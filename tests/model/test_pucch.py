import pathlib
import sys
import tempfile
import unittest

import numpy as np

from model.bluebottle import channel
from model.bluebottle import descriptor as dsc
from model.bluebottle import dmrs
from model.bluebottle import pucch
from model.bluebottle import soft_buffer
from model.bluebottle import transmitter as tx
from model.bluebottle import workload
from model.bluebottle.descriptor import FORMAT_2, FORMAT_3, FORMAT_4, Descriptor


def send(rng, descriptors, slot_number, snr_db):
    """Transmitted users and the interleaved beats of a slot, the last beat closing it."""
    users = []
    per_user = []
    for index, d in enumerate(descriptors):
        user = tx.random_user(rng, index, d)
        signal = tx.transmit(user, dmrs.user_references(d, slot_number))
        fading = channel.Channel.per_prb(rng, d.prb_count) if index % 2 else channel.Channel.flat(rng, d.prb_count)
        rx = channel.receive(rng, signal, fading, snr_db, workload.AMPLITUDE)
        per_user.append(channel.user_beats(index, d, rx))
        users.append(user)
    beats = [pucch.Beat(data, tag) for data, tag in channel.interleave(rng, per_user)]
    beats[-1].last = 1
    return users, beats


def committed(descriptors):
    return {index: d.committed() for index, d in enumerate(descriptors)}


class HighSnrTest(unittest.TestCase):

    def test_llr_signs_give_back_the_coded_bits(self):
        rng = np.random.default_rng(21)
        shapes = [
            dict(format=FORMAT_2, prb_count=3, symbol_count=2, hopping=1, second_hop_prb=100),
            dict(format=FORMAT_2, prb_count=16, symbol_count=1),
            dict(format=FORMAT_3, prb_count=1, symbol_count=4, hopping=1, second_hop_prb=7),
            dict(format=FORMAT_3, prb_count=2, symbol_count=11, additional_dmrs=1, group_hopping=1),
            dict(format=FORMAT_3, prb_count=9, symbol_count=4, pi2bpsk=1, group_hopping=2),
            dict(format=FORMAT_3, prb_count=16, symbol_count=4),
            dict(format=FORMAT_4, prb_count=1, symbol_count=14, occ_length_4=1, occ_index=3, additional_dmrs=1),
            dict(format=FORMAT_4, prb_count=1, symbol_count=6, occ_index=1, pi2bpsk=1),
        ]
        descriptors = [workload.user(fields.pop("format"), fields.pop("prb_count"), fields.pop("symbol_count"),
                                     rng, **fields) for fields in shapes]
        workload.place([workload.UserPlan(d) for d in descriptors])
        users, beats = send(rng, descriptors, 13, 30.0)
        result = pucch.run_slot(committed(descriptors), len(descriptors), 13, beats)

        self.assertEqual(result.rejected, 0)
        self.assertEqual(result.unwritten, [])
        fields = {}
        for user, tag, llrs in result.fields:
            fields.setdefault(user, []).append(llrs)
        for user in users:
            expected = [part for part in (user.part1, user.part2) if part]
            decided = [tx.hard_bits(llrs) for llrs in fields[user.index]]
            self.assertEqual(decided, expected, user.descriptor)

    def test_beats_carry_the_fields(self):
        rng = np.random.default_rng(3)
        descriptors = [workload.user(FORMAT_2, 1, 1, rng, part1_bits=7), workload.user(FORMAT_3, 2, 4, rng)]
        workload.place([workload.UserPlan(d) for d in descriptors])
        _, beats = send(rng, descriptors, 0, 10.0)
        result = pucch.run_slot(committed(descriptors), 2, 0, beats)
        self.assertEqual(soft_buffer.unpack_beats(result.llr_beats), [tuple(f) for f in result.fields])
        self.assertEqual(result.fields[0][:2], (0, descriptors[0].part1_is_harq ^ 1))
        self.assertEqual(len(result.fields[0][2]), 7)
        self.assertEqual(result.allocation_res, 12 + 96)


class IngestTest(unittest.TestCase):

    def setUp(self):
        self.d = Descriptor(format=FORMAT_2, prb_count=1, symbol_count=2, start_symbol=5, start_prb=10,
                            grid_base=100).committed()
        self.rejected = Descriptor(format=FORMAT_3, prb_count=7, symbol_count=4).committed()
        self.descriptors = {0: self.d, 1: self.rejected, 2: self.d}

    def beat(self, user, symbol, subcarrier, data=1, last=0):
        return pucch.Beat(data, channel.tuser(user, symbol, subcarrier), last)

    def test_each_drop_counted_once(self):
        prearm = [self.beat(0, 5, 120)] * 2
        beats = [
            self.beat(0, 5, 120, 7),
            self.beat(2, 5, 120),         # at the count
            self.beat(1, 0, 0),           # rejected descriptor
            self.beat(0, 7, 120),         # symbol outside
            self.beat(0, 5, 132),         # past the PRB
            self.beat(0, 5, 121),         # odd subcarrier
            self.beat(0, 6, 130, 9, last=1),
            self.beat(0, 5, 120, 8),      # after re_tlast
        ]
        grid = {}
        drops, written = pucch.ingest(self.descriptors, 2, prearm, beats, grid)
        self.assertEqual(drops, {"unarmed": 3, "user": 2, "region": 3})
        self.assertEqual(written, {100, 111})
        self.assertEqual(grid, {100: 7, 111: 9})

    def test_second_beat_overwrites(self):
        grid = {}
        pucch.ingest(self.descriptors, 1, [], [self.beat(0, 5, 122, 4), self.beat(0, 5, 122, 5, last=1)], grid)
        self.assertEqual(grid, {101: 5})

    def test_sequencer_rejects_oversized_part1(self):
        d = Descriptor(format=FORMAT_3, prb_count=1, symbol_count=4, part1_bits=73).committed()
        self.assertTrue(d.accepted)
        result = pucch.run_slot({0: d}, 1, 0, [self.beat(0, 0, 0, last=1)])
        self.assertEqual(result.rejected, 1)
        self.assertEqual(result.llr_beats, [])


class WorkloadTest(unittest.TestCase):

    def test_range_cases_match_the_model(self):
        for fields, accepted in workload.RANGE_CASES:
            self.assertEqual(dsc.range_check(Descriptor(**fields)), accepted, fields)

    def test_pinned_slots(self):
        plans = workload.workload_slots(np.random.default_rng(1))
        sizes = [sum(12 * p.descriptor.prb_count * p.descriptor.symbol_count for p in plan.users) for plan in plans]
        self.assertEqual(sizes, [2040, 2004, 2040, 2040])
        self.assertGreaterEqual(len(plans[0].users), 8)
        large = plans[1].users[0].descriptor
        self.assertEqual((large.format, large.prb_count, large.symbol_count), (FORMAT_3, 16, 10))
        self.assertTrue(all(p.descriptor.prb_count <= 1 for p in plans[1].users[1:]))
        self.assertEqual(plans[2].users[-1].descriptor.prb_count, 10)
        self.assertEqual(len(plans[3].users), 128)
        self.assertTrue(all(p.descriptor.prb_count == 1 for p in plans[3].users))
        for plan in plans:
            self.assertTrue(all(dsc.range_check(p.descriptor) for p in plan.users))

    def test_first_parts_at_the_coded_bits(self):
        plan = workload.coded_bits_slot(np.random.default_rng(31))
        even_rejected = 0
        for user in plan.users:
            d = user.descriptor
            excess = d.part1_bits - dsc.total_coded_bits(d)
            self.assertIn(excess, (0, 1))
            self.assertTrue(dsc.range_check(d))
            self.assertEqual(dsc.sequencer_accepts(d.committed()), excess == 0)
            if excess and len(dsc.data_symbols(d)) % 2 == 0:
                even_rejected += 1
        self.assertGreaterEqual(even_rejected, 4)

    def test_three_prb_users(self):
        plan = workload.three_prb_slot(np.random.default_rng(32))
        for user in plan.users:
            self.assertEqual((user.descriptor.format, user.descriptor.prb_count), (FORMAT_3, 3))
            self.assertTrue(dsc.range_check(user.descriptor))


class VectorTest(unittest.TestCase):

    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.scratch.cleanup()

    def test_committed_vectors_match_the_model(self):
        root = pathlib.Path(__file__).resolve().parents[2]
        sys.path.insert(0, str(root / "tests" / "cases"))
        import generate_bench_vectors as generator
        committed = root / "tests" / "cases" / "bench"
        for name in workload.RUNS:
            with self.subTest(run=name):
                folder = pathlib.Path(self.scratch.name) / name
                generator.write_run(name, folder)
                for file_name in ("slots.hex", "descriptors.hex", "beats.hex", "llr.hex"):
                    self.assertEqual((folder / file_name).read_text(), (committed / name / file_name).read_text(),
                                     f"{name}/{file_name} is stale: run tests/cases/generate_bench_vectors.py")

    # The bench fails a workload slot over 105 % of the figure in its
    # vectors, so the sweep engine's schedule must stay at or under that
    # figure for the workload and within the 5 % elsewhere.
    def test_sweep_schedule_within_the_bench_bound(self):
        root = pathlib.Path(__file__).resolve().parents[2]
        sys.path.insert(0, str(root / "tests" / "cases"))
        import generate_bench_vectors as generator
        for name in workload.RUNS:
            for number, slot in enumerate(workload.run_slots(name)):
                with self.subTest(run=name, slot=number):
                    bound = generator.model_cycles(slot)
                    if name != "workload":
                        bound = bound * 105 // 100
                    self.assertLessEqual(generator.model_cycles(slot, engine="sweep"), bound)


if __name__ == "__main__":
    unittest.main()
