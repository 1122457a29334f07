"""Cycle model of a slot's processing schedule, from ingest close to slot done."""

from dataclasses import dataclass

from . import descriptor as dsc
from . import deprecoder_schedule

ESTIMATE_WORDS = 128
FETCH_CYCLES = 7               # sequencer, per user
ESTIMATOR_START = 7            # job to first DMRS RE
ESTIMATOR_NEXT_JOB = 1         # last RE to the next job
ESTIMATOR_HANDOFF = 33         # last RE to the handoff
ESTIMATOR_HANDOFF_SPACING = 18
COMBINER_LATENCY = 114         # handoff to first sample
COMBINER_USER_SPACING = 32     # intake and four noise reciprocals
DEMAPPER_LATENCY = 12          # sample in to the user's commit
FORMAT_2 = dsc.FORMAT_2


@dataclass
class UserTiming:
    user: int
    estimator_start: int
    estimator_done: int
    combiner_start: int
    combiner_done: int
    output_done: int


def dmrs_res(descriptor):
    """Reference REs that the estimator reads."""
    if descriptor.format == FORMAT_2:
        return 4 * descriptor.prb_count * descriptor.symbol_count
    return 12 * descriptor.prb_count * len(dsc.dmrs_symbols(descriptor))


def data_symbol_sizes(descriptor):
    """Combined REs in each data symbol, in time order."""
    if descriptor.format == FORMAT_2:
        return [8 * descriptor.prb_count] * descriptor.symbol_count
    return [12 * descriptor.prb_count] * len(dsc.data_symbols(descriptor))


def estimate_words(descriptor):
    hops = 2 if descriptor.hopping else 1
    return 2 * descriptor.prb_count * hops


def allocation_res(descriptor):
    return 12 * descriptor.prb_count * descriptor.symbol_count


def _plan(descriptors, interval, held):
    """One pass of the schedule, with the combiner held back by held[user] cycles."""
    timings = []
    arrivals = []
    owners = []
    releases = []
    estimator_free = 0
    last_handoff = -ESTIMATOR_HANDOFF_SPACING
    stream_free = 0
    last_stream_start = -COMBINER_USER_SPACING
    used_words = 0
    for index, descriptor in enumerate(descriptors):
        # ESTIMATOR, ahead by free estimate words
        fetched = FETCH_CYCLES * (index + 1)
        start = max(estimator_free, fetched)
        needed = estimate_words(descriptor)
        while used_words + needed > ESTIMATE_WORDS:
            freed_at, words = releases.pop(0)
            start = max(start, freed_at)
            used_words -= words
        used_words += needed
        last_re = start + ESTIMATOR_START + interval * dmrs_res(descriptor)
        estimator_free = last_re + ESTIMATOR_NEXT_JOB
        handoff = max(last_re + ESTIMATOR_HANDOFF, last_handoff + ESTIMATOR_HANDOFF_SPACING)
        last_handoff = handoff

        # COMBINER
        stream_start = max(handoff + COMBINER_LATENCY, stream_free, last_stream_start + COMBINER_USER_SPACING)
        last_stream_start = stream_start
        cycle = stream_start
        for size in data_symbol_sizes(descriptor):
            cycle += interval * size
            item = (cycle, size, descriptor.format)
            if descriptor.format == dsc.FORMAT_4:
                item += (dsc.occ_length(descriptor),)
            arrivals.append(item)
            owners.append(index)
        cycle += held.get(index, 0)
        stream_free = cycle
        releases.append((cycle, needed))
        timings.append(UserTiming(index, start, handoff, stream_start, cycle, 0))
    return timings, arrivals, owners


def slot_schedule(descriptors, lanes=2, engine=None):
    """Timing of every accepted user, and the slot's cycles.

    descriptors holds the accepted users in index order. Cycle 0 is the cycle
    in which ingest closes. The de-precoder's stalls hold the combiner back,
    which moves its estimate releases, so the plan is repeated until it
    settles. engine selects the de-precoder engine of the cycle model, which
    otherwise follows from the lanes.
    """
    interval = 4 // lanes
    held = {}
    for _ in range(8):
        timings, arrivals, owners = _plan(descriptors, interval, held)
        symbol_timing = deprecoder_schedule.simulate(arrivals, sample_interval=interval, engine=engine)
        settled = {}
        for position, timing in enumerate(symbol_timing):
            user = owners[position]
            settled[user] = max(settled.get(user, 0), timing.input_done - arrivals[position][0])
        settled = {user: max(0, late) for user, late in settled.items()}
        if settled == held:
            break
        held = settled

    for position, timing in enumerate(symbol_timing):
        user = owners[position]
        timings[user].output_done = max(timings[user].output_done, timing.output_done + DEMAPPER_LATENCY)
    for timing in timings:
        if timing.output_done == 0:
            timing.output_done = timing.combiner_done + DEMAPPER_LATENCY
    done = max((timing.output_done for timing in timings), default=FETCH_CYCLES)
    return timings, done


def sustained_rate_pct(slots, lanes=2):
    """The workload figure: 100 (4 / L) REs over cycles, summed over slots."""
    res = 0
    cycles = 0
    for descriptors in slots:
        res += sum(allocation_res(d) for d in descriptors)
        cycles += slot_schedule(descriptors, lanes)[1]
    return 100.0 * (4 / lanes) * res / cycles


def main():
    import numpy as np
    from . import workload

    slots = []
    for plan in workload.workload_slots(np.random.default_rng(1)):
        slots.append([user.descriptor for user in plan.users if dsc.range_check(user.descriptor)])
    for lanes in (2, 1):
        print(f"ANTENNA_LANES = {lanes}")
        for number, descriptors in enumerate(slots):
            res = sum(allocation_res(d) for d in descriptors)
            cycles = slot_schedule(descriptors, lanes)[1]
            print(f"  slot {number}: {len(descriptors)} users, {res} REs, {cycles} cycles, rate {100.0 * (4 / lanes) * res / cycles:.1f}")
        print(f"  sustained_rate_pct {sustained_rate_pct(slots, lanes):.1f}")


if __name__ == "__main__":
    main()
