"""Slots of the bench runs, the pinned workload among them, built into beats and expected results."""

from dataclasses import dataclass, field

import numpy as np

from . import channel
from . import descriptor as dsc
from . import dmrs
from . import pucch
from . import transmitter
from .descriptor import FORMAT_2, FORMAT_3, FORMAT_4

AMPLITUDE = 3000
SNR_CHOICES = (-3.0, 0.0, 3.0, 10.0, 30.0)


@dataclass
class UserPlan:
    descriptor: dsc.Descriptor
    snr_db: float = 10.0
    per_prb: bool = False          # per-PRB fading instead of flat
    send: bool = True              # beats are sent for the user


@dataclass
class SlotPlan:
    slot_number: int
    users: list
    user_count: int = None         # default: len(users)
    prearm: list = field(default_factory=list)     # (user, symbol, subcarrier) sent before ARM
    prearm_closed: bool = False    # the last beat before ARM carries re_tlast
    stray: list = field(default_factory=list)      # (user, symbol, subcarrier) mixed into the slot
    overwritten: list = field(default_factory=list)   # (user, symbol, subcarrier) sent first, then again with data
    after_last: list = field(default_factory=list)    # (user, symbol, subcarrier) sent after re_tlast
    after_last_closed: bool = False    # the last beat after re_tlast carries re_tlast again
    last_beat: tuple = None        # (user, symbol, subcarrier) of a final beat with re_tlast, sent after the users'
    close_by_apb: bool = False     # no beat carries re_tlast


@dataclass
class Slot:
    plan: SlotPlan
    user_count: int
    descriptors: list              # (user, word0 as written, word1, word0 as committed)
    prearm_beats: list
    beats: list
    result: pucch.SlotResult
    users: list                    # transmitter.User of every user whose beats were sent


# DESCRIPTORS
def user(format, prb_count, symbol_count, rng, **fields):
    """A descriptor with random identities and placement, fields overriding."""
    values = dict(
        format=format, prb_count=prb_count, symbol_count=symbol_count,
        start_symbol=int(rng.integers(0, dsc.SLOT_SYMBOLS - symbol_count + 1)),
        start_prb=int(rng.integers(0, dsc.MAX_PRB - prb_count + 1)),
        rnti=int(rng.integers(1, 1 << 16)), data_id=int(rng.integers(0, 1 << 10)),
        dmrs_id=int(rng.integers(0, 1 << 10)) if format != FORMAT_2 else int(rng.integers(0, 1 << 16)),
        part1_is_harq=int(rng.integers(0, 2)),
        group_hopping=int(rng.integers(0, 3)) if format != FORMAT_2 else 0,
    )
    values.update(fields)
    if values.get("hopping") and "second_hop_prb" not in fields:
        values["second_hop_prb"] = int(rng.integers(0, dsc.MAX_PRB - prb_count + 1))
    descriptor = dsc.Descriptor(**values)
    if "part1_bits" not in fields:
        descriptor.part1_bits = random_part1(rng, descriptor)
    return descriptor


def random_part1(rng, descriptor):
    """A first-part size below E_tot, whole modulation symbols for formats 3 and 4."""
    total = dsc.total_coded_bits(descriptor)
    order = transmitter.modulation_order(descriptor)
    choice = int(rng.integers(0, 4))
    if choice == 0:
        return total
    size = int(rng.integers(1, total // order + 1)) * order
    return min(size, total)


def place(plans, base=0):
    """Gives each user its grid region, one after the other."""
    for plan in plans:
        plan.descriptor.grid_base = base
        base += dsc.region_pairs(plan.descriptor)
    return base


# BUILD
def build(plan, rng, grid):
    """Transmits, receives and demodulates one slot plan."""
    count = len(plan.users) if plan.user_count is None else plan.user_count
    descriptors = []
    committed = {}
    per_user = []
    users = []
    for index, user_plan in enumerate(plan.users):
        d = user_plan.descriptor
        word0, word1 = d.words()
        stored = d.committed()
        descriptors.append((index, word0, word1, stored.word0()))
        committed[index] = stored
        if not user_plan.send or not dsc.range_check(d):
            continue
        sent = transmitter.random_user(rng, index, d)
        tx = transmitter.transmit(sent, dmrs.user_references(d, plan.slot_number))
        fading = channel.Channel.per_prb if user_plan.per_prb else channel.Channel.flat
        rx = channel.receive(rng, tx, fading(rng, d.prb_count), user_plan.snr_db, AMPLITUDE)
        per_user.append(channel.user_beats(index, d, rx))
        users.append(sent)

    beats = [pucch.Beat(data, tag) for data, tag in channel.interleave(rng, per_user)]
    for user_index, symbol, subcarrier in plan.stray:
        position = int(rng.integers(0, len(beats) + 1))
        data = int(rng.integers(0, 1 << 62)) << 64 | int(rng.integers(0, 1 << 62))
        beats.insert(position, pucch.Beat(data, channel.tuser(user_index, symbol, subcarrier)))
    for tag in plan.overwritten:
        beats.insert(0, pucch.Beat(int(rng.integers(0, 1 << 62)) << 128, channel.tuser(*tag)))
    if plan.last_beat is not None:
        beats.append(pucch.Beat(int(rng.integers(0, 1 << 62)), channel.tuser(*plan.last_beat)))
    if not plan.close_by_apb:
        beats[-1].last = 1
    after_last = [pucch.Beat(int(rng.integers(0, 1 << 62)), channel.tuser(*tag)) for tag in plan.after_last]
    if after_last and plan.after_last_closed:
        after_last[-1].last = 1
    beats += after_last
    prearm = [pucch.Beat(int(rng.integers(0, 1 << 62)), channel.tuser(*tag)) for tag in plan.prearm]
    if prearm and plan.prearm_closed:
        prearm[-1].last = 1

    result = pucch.run_slot(committed, count, plan.slot_number, beats, prearm, grid)
    if result.unwritten:
        raise ValueError(f"pairs of accepted users left unwritten: {result.unwritten[:4]}")
    return Slot(plan, count, descriptors, prearm, beats, result, users)


# WORKLOAD
def workload_slots(rng):
    """The four pinned slots of the sustained-rate run."""
    slots = []

    # Mixed slot of ten users, 2,040 REs
    mixed = [
        user(FORMAT_2, 4, 2, rng, hopping=1),
        user(FORMAT_3, 6, 8, rng, hopping=1),
        user(FORMAT_4, 1, 14, rng, occ_length_4=1, occ_index=2),
        user(FORMAT_3, 5, 5, rng, additional_dmrs=1),
        user(FORMAT_2, 3, 1, rng),
        user(FORMAT_3, 3, 6, rng, pi2bpsk=1),
        user(FORMAT_4, 1, 10, rng, occ_index=1, additional_dmrs=1),
        user(FORMAT_3, 4, 5, rng),
        user(FORMAT_2, 8, 2, rng),
        user(FORMAT_3, 2, 4, rng, hopping=1, pi2bpsk=1),
    ]
    slots.append(SlotPlan(3, [UserPlan(d, float(rng.choice(SNR_CHOICES)), bool(n % 2)) for n, d in enumerate(mixed)]))

    # Large format 3 user first, then seven one-PRB users, 2,004 REs
    large_first = [user(FORMAT_3, 16, 10, rng, hopping=1, additional_dmrs=1)]
    large_first += [user(FORMAT_2, 1, 1, rng) for _ in range(7)]
    slots.append(SlotPlan(7, [UserPlan(d, float(rng.choice(SNR_CHOICES))) for d in large_first]))

    # Small users, then a large one, 2,040 REs
    large_last = [user(FORMAT_2, 1, 2, rng, hopping=n % 2) for n in range(6)]
    large_last += [user(FORMAT_4, 1, 14, rng, occ_length_4=n, occ_index=1) for n in range(2)]
    large_last += [user(FORMAT_3, 10, 13, rng, hopping=1)]
    slots.append(SlotPlan(12, [UserPlan(d, float(rng.choice(SNR_CHOICES)), True) for d in large_last]))

    # 128 one-PRB users, 42 of them over two symbols, 2,040 REs
    many = [user(FORMAT_2, 1, 2 if n % 3 == 0 and n < 126 else 1, rng, hopping=int(n % 6 == 0 and n < 126))
            for n in range(128)]
    slots.append(SlotPlan(19, [UserPlan(d, float(rng.choice(SNR_CHOICES))) for d in many]))

    for plan in slots:
        place(plan.users)
    return slots


# OTHER RUNS
def registers_slots(rng):
    """Range-check cases with their expected outcome; user 0 is rejected and forms the slot."""
    plans = [UserPlan(dsc.Descriptor(**fields), send=False) for fields, _ in RANGE_CASES]
    plan = SlotPlan(1, plans, user_count=1)
    plan.stray = [(0, 0, 2 * n) for n in range(6)]
    return [plan]


# (fields, accepted) worked out from the range-check rules by hand
RANGE_CASES = [
    (dict(format=FORMAT_3, prb_count=7, symbol_count=8), False),
    (dict(format=FORMAT_2, prb_count=16, symbol_count=2, hopping=1, second_hop_prb=259), True),
    (dict(format=FORMAT_2, prb_count=17, symbol_count=1), False),
    (dict(format=FORMAT_2, prb_count=1, symbol_count=3), False),
    (dict(format=FORMAT_2, prb_count=1, symbol_count=1, hopping=1), False),
    (dict(format=FORMAT_3, prb_count=16, symbol_count=10, start_symbol=4), True),
    (dict(format=FORMAT_3, prb_count=16, symbol_count=11), False),
    (dict(format=FORMAT_3, prb_count=15, symbol_count=3), False),
    (dict(format=FORMAT_3, prb_count=11, symbol_count=4), False),
    (dict(format=FORMAT_4, prb_count=1, symbol_count=14, occ_length_4=1, occ_index=3), True),
    (dict(format=FORMAT_4, prb_count=1, symbol_count=4, occ_index=2), False),
    (dict(format=FORMAT_4, prb_count=2, symbol_count=4), False),
    (dict(format=3, prb_count=1, symbol_count=4), False),
    (dict(format=FORMAT_3, prb_count=1, symbol_count=4, group_hopping=3), False),
    (dict(format=FORMAT_3, prb_count=1, symbol_count=5, start_symbol=10), False),
    (dict(format=FORMAT_3, prb_count=2, symbol_count=4, start_prb=273), True),
    (dict(format=FORMAT_3, prb_count=2, symbol_count=4, start_prb=274), False),
    (dict(format=FORMAT_3, prb_count=2, symbol_count=4, hopping=1, second_hop_prb=274), False),
    (dict(format=FORMAT_2, prb_count=2, symbol_count=2, grid_base=1000), True),
    (dict(format=FORMAT_2, prb_count=2, symbol_count=2, grid_base=1001), False),
    (dict(format=FORMAT_2, prb_count=2, symbol_count=2, grid_base=1020), False),
    (dict(format=FORMAT_3, prb_count=4, symbol_count=14, additional_dmrs=1, pi2bpsk=1, rnti=0xFFFF,
          data_id=0x3FF, dmrs_id=0x3FF, part1_bits=0x1FFF, part1_is_harq=1), True),
]


def formats_slots(rng):
    """Every format, hopping, additional DMRS, both cover lengths, pi/2-BPSK and M = 1, 2, 9 and 16."""
    first = [
        user(FORMAT_3, 16, 4, rng, hopping=1, group_hopping=1),
        user(FORMAT_3, 9, 5, rng, pi2bpsk=1, group_hopping=2),
        user(FORMAT_3, 2, 11, rng, additional_dmrs=1, hopping=1),
        user(FORMAT_3, 1, 4, rng, hopping=1, additional_dmrs=1, part1_bits=0),
        user(FORMAT_2, 16, 1, rng),
        user(FORMAT_2, 1, 2, rng, hopping=1),
    ]
    second = [user(FORMAT_4, 1, 4 + n, rng, occ_length_4=int(n >= 2), occ_index=n % 2 if n < 2 else n - 2,
                   pi2bpsk=int(n == 3), hopping=int(n == 1))
              for n in range(6)]
    second += [
        user(FORMAT_3, 1, 14, rng, additional_dmrs=1, pi2bpsk=1, group_hopping=0),
        user(FORMAT_3, 12, 4, rng, group_hopping=1),
        user(FORMAT_3, 15, 4, rng, hopping=1, group_hopping=2),
        user(FORMAT_2, 5, 1, rng),
    ]
    plans = []
    for number, group in ((0, first), (17, second)):
        plan = SlotPlan(number, [UserPlan(d, float(rng.choice(SNR_CHOICES)), bool(n % 2)) for n, d in enumerate(group)])
        place(plan.users)
        plans.append(plan)
    return plans + [three_prb_slot(np.random.default_rng(32))]


def three_prb_slot(rng):
    """Format 3 users with M = 3, from 4 to 14 symbols."""
    shapes = [
        (dict(symbol_count=14, additional_dmrs=1), 10.0),
        (dict(symbol_count=9, pi2bpsk=1), 3.0),
        (dict(symbol_count=4, hopping=1), 0.0),
        (dict(symbol_count=12), 30.0),
    ]
    plans = [UserPlan(user(FORMAT_3, 3, rng=rng, **fields), snr, True) for fields, snr in shapes]
    place(plans)
    return SlotPlan(6, plans)


def errors_slots(rng):
    """Drops of every kind, rejected users mid-slot, and a lost re_tlast closed by CLOSE."""
    good = [
        user(FORMAT_2, 2, 2, rng, start_symbol=4),
        user(FORMAT_3, 7, 8, rng),                                  # M = 7 is not a format 3 size
        user(FORMAT_3, 2, 6, rng, start_symbol=2),
        user(FORMAT_3, 1, 4, rng, part1_bits=1000),                 # part 1 beyond E_tot
        user(FORMAT_2, 2, 2, rng),                                   # region past the grid's end
        user(FORMAT_3, 16, 11, rng, start_symbol=0),                 # 12 M N_symb beyond the grid
        user(FORMAT_4, 1, 6, rng, occ_length_4=1, occ_index=1),
    ]
    plans = [UserPlan(d, 10.0) for d in good]
    base = place([plans[n] for n in (0, 2, 3, 6)])
    good[4].grid_base = 1020
    good[5].grid_base = base
    first = SlotPlan(5, plans, user_count=7)
    g0 = good[0]
    first.prearm = [(0, g0.start_symbol, 12 * g0.start_prb)] * 3 + [(2, 3, 40)] * 2
    first.stray = [
        (7, 0, 0), (9, 3, 100), (127, 13, 4094),                       # at or above the count
        (1, 0, 0), (4, 0, 12 * good[4].start_prb), (5, 1, 12 * good[5].start_prb),   # rejected descriptors
        (0, g0.start_symbol + 2, 12 * g0.start_prb),                    # symbol outside the user's
        (0, g0.start_symbol, 12 * g0.start_prb + 24),                   # beyond its PRBs
        (0, g0.start_symbol, 12 * g0.start_prb + 1),                    # odd subcarrier
        (2, good[2].start_symbol, 12 * (good[2].start_prb + 2)),       # just past its PRBs
    ]
    first.overwritten = [(0, g0.start_symbol, 12 * g0.start_prb), (2, good[2].start_symbol + 1, 12 * good[2].start_prb)]
    first.after_last = [(0, g0.start_symbol, 12 * g0.start_prb), (6, 0, 0)]

    # Both stray streams end with re_tlast, because ARM is refused while a stream is open
    first.prearm_closed = True
    first.after_last_closed = True

    second_users = [user(FORMAT_2, 1, 1, rng), user(FORMAT_3, 3, 4, rng), user(FORMAT_4, 1, 5, rng)]
    second = SlotPlan(6, [UserPlan(d, 3.0) for d in second_users], close_by_apb=True)
    place(second.users)
    return [first, second, coded_bits_slot(np.random.default_rng(31))]


def coded_bits_slot(rng):
    """First parts of exactly E_tot and of E_tot + 1, mostly over an even number of data symbols."""
    shapes = [
        (dict(format=FORMAT_2, prb_count=1, symbol_count=2), 0),
        (dict(format=FORMAT_2, prb_count=2, symbol_count=2), 1),
        (dict(format=FORMAT_3, prb_count=1, symbol_count=4, hopping=1), 1),
        (dict(format=FORMAT_3, prb_count=2, symbol_count=6), 0),
        (dict(format=FORMAT_3, prb_count=2, symbol_count=6), 1),
        (dict(format=FORMAT_4, prb_count=1, symbol_count=14), 1),
        (dict(format=FORMAT_3, prb_count=1, symbol_count=8, pi2bpsk=1), 0),
        (dict(format=FORMAT_3, prb_count=1, symbol_count=12, additional_dmrs=1), 1),
        (dict(format=FORMAT_3, prb_count=1, symbol_count=5), 1),
        (dict(format=FORMAT_4, prb_count=1, symbol_count=10, occ_length_4=1), 0),
    ]
    plans = []
    for fields, excess in shapes:
        d = user(rng=rng, **fields)
        d.part1_bits = dsc.total_coded_bits(d) + excess
        plans.append(UserPlan(d, 10.0))
    place(plans)
    return SlotPlan(11, plans)


def backpressure_slots(rng):
    """Two small slots that fit the soft buffer together, the first with a rejected user mid-slot."""
    first_users = [
        user(FORMAT_2, 1, 1, rng, part1_bits=5),
        user(FORMAT_3, 2, 4, rng, part1_bits=10),
        user(FORMAT_3, 13, 4, rng),                                  # rejected: M = 13
        user(FORMAT_2, 2, 1, rng, part1_bits=16),
        user(FORMAT_4, 1, 4, rng, occ_length_4=1, part1_bits=4),
    ]
    first = SlotPlan(2, [UserPlan(d, 0.0) for d in first_users])
    place(first.users)
    second_users = [user(FORMAT_2, 3, 2, rng), user(FORMAT_3, 4, 5, rng, pi2bpsk=1)]
    second = SlotPlan(3, [UserPlan(d, 30.0) for d in second_users])
    place(second.users)
    return [first, second]


def back_to_back_slots(rng):
    """A slot whose processing is long enough to load the next table behind the sequencer."""
    first_users = [user(FORMAT_3, 8, 8, rng, hopping=1)]
    first_users += [user(FORMAT_2, 1, 1, rng) for _ in range(11)]
    first_users += [user(FORMAT_3, 4, 6, rng)]
    first = SlotPlan(8, [UserPlan(d, 10.0) for d in first_users])
    place(first.users)
    second_users = [user(FORMAT_2, 1, 2, rng) for _ in range(16)]
    second_users += [user(FORMAT_3, 2, 4, rng), user(FORMAT_4, 1, 4, rng)]
    second = SlotPlan(9, [UserPlan(d, 0.0) for d in second_users])
    place(second.users)
    third_users = [user(FORMAT_2, 2, 1, rng) for _ in range(4)]
    third = SlotPlan(10, [UserPlan(d, 3.0) for d in third_users])
    place(third.users)
    return [first, second, third]


def resets_slots(rng):
    """One slot, long enough in processing for a reset to land in the middle of it."""
    users = [user(FORMAT_2, 2, 2, rng), user(FORMAT_3, 4, 8, rng), user(FORMAT_4, 1, 4, rng), user(FORMAT_3, 2, 4, rng)]
    plan = SlotPlan(4, [UserPlan(d, 3.0) for d in users])
    place(plan.users)
    return [plan]


def random_slots(rng):
    """Three slots of random users, each up to 1,800 REs and 24 users."""
    plans = []
    for number in (1, 9, 15):
        users = []
        size = 0
        for _ in range(200):
            kind = int(rng.integers(0, 3))
            if kind == 0:
                symbols = int(rng.integers(1, 3))
                d = user(FORMAT_2, int(rng.integers(1, 17)), symbols, rng, hopping=int(symbols == 2 and rng.integers(0, 2)))
            elif kind == 1:
                prbs = int(rng.choice(dsc.FORMAT3_PRB_COUNTS))
                d = user(FORMAT_3, prbs, int(rng.integers(4, 15)), rng, hopping=int(rng.integers(0, 2)),
                         additional_dmrs=int(rng.integers(0, 2)), pi2bpsk=int(rng.integers(0, 2)))
            else:
                length_4 = int(rng.integers(0, 2))
                d = user(FORMAT_4, 1, int(rng.integers(4, 15)), rng, hopping=int(rng.integers(0, 2)),
                         additional_dmrs=int(rng.integers(0, 2)), pi2bpsk=int(rng.integers(0, 2)),
                         occ_length_4=length_4, occ_index=int(rng.integers(0, 4 if length_4 else 2)))
            res = 12 * d.prb_count * d.symbol_count
            if size + res <= 1800 and len(users) < 24:
                users.append(UserPlan(d, float(rng.choice(SNR_CHOICES)), bool(rng.integers(0, 2))))
                size += res
        place(users)
        plans.append(SlotPlan(number, users))
    return plans


def stream_slots(rng):
    """Slots whose streams start or stay open around ARM, CLOSE and slot done."""
    first_users = [user(FORMAT_3, 4, 8, rng, hopping=1), user(FORMAT_2, 2, 1, rng), user(FORMAT_4, 1, 4, rng)]
    first = SlotPlan(1, [UserPlan(d, 10.0) for d in first_users])
    place(first.users)
    d = first_users[0]
    first.prearm = [(0, d.start_symbol + s, 12 * d.start_prb + 2 * k) for s in range(2) for k in range(4)]
    first.prearm_closed = True
    first.after_last = [(1, 0, 2 * k) for k in range(5)]

    second_users = [user(FORMAT_2, 1, 2, rng, hopping=1), user(FORMAT_3, 2, 4, rng)]
    second = SlotPlan(2, [UserPlan(d, 10.0) for d in second_users])
    place(second.users)
    second.prearm = [(0, 0, 0), (1, 4, 12), (0, 1, 0)]
    second.after_last = [(0, 5, 2 * k) for k in range(4)]

    third_users = [user(FORMAT_4, 1, 5, rng, occ_length_4=1, occ_index=3), user(FORMAT_2, 3, 1, rng)]
    third = SlotPlan(3, [UserPlan(d, 10.0) for d in third_users])
    place(third.users)
    third.prearm = [(1, 9, 0)]
    third.prearm_closed = True
    return [first, second, third]


def review_slots(rng):
    """Coded-bit counts at their limits, ring order behind a large user, and a final beat that is dropped."""
    plans = []

    # First parts of 22 bits in a 16-bit allocation, one short of E_tot, zero and exactly E_tot
    coded = [
        user(FORMAT_3, 2, 5, rng),
        user(FORMAT_2, 1, 1, rng, part1_bits=22),
        user(FORMAT_2, 2, 1, rng, part1_bits=31),
        user(FORMAT_3, 1, 3, rng, part1_bits=20),                    # 3 symbols fail the range check
        user(FORMAT_3, 3, 4, rng, part1_bits=0),
        user(FORMAT_4, 1, 6, rng, occ_length_4=1, occ_index=2),
        user(FORMAT_2, 1, 2, rng, part1_bits=32),
    ]
    plan = SlotPlan(4, [UserPlan(d, 10.0) for d in coded])
    place(plan.users)
    plan.stray = [(3, coded[3].start_symbol, 12 * coded[3].start_prb), (3, coded[3].start_symbol + 1, 0)]
    plans.append(plan)

    # Large format 3 user first, one-PRB format 2 user last
    large = [
        user(FORMAT_3, 16, 10, rng),
        user(FORMAT_4, 1, 4, rng, occ_index=1),
        user(FORMAT_2, 1, 2, rng, hopping=1),
        user(FORMAT_2, 1, 1, rng),
    ]
    plan = SlotPlan(5, [UserPlan(d, float(rng.choice(SNR_CHOICES))) for d in large])
    place(plan.users)
    plans.append(plan)

    # 14 symbols with DMRS in 3 and 10: part 2 fills symbols 0, 6, 7 and 13 ahead of part 1's
    fourteen = [
        user(FORMAT_3, 2, 14, rng, start_symbol=0, part1_bits=250),
        user(FORMAT_3, 1, 14, rng, start_symbol=0, pi2bpsk=1, part1_bits=60),
    ]
    plan = SlotPlan(6, [UserPlan(d, 10.0) for d in fourteen])
    place(plan.users)
    plans.append(plan)

    # Eight users and a final beat with re_tlast that is dropped for each reason in turn
    for number, reason in ((7, "rejected"), (8, "count"), (9, "region")):
        shapes = [
            (FORMAT_2, 1, 1, {}), (FORMAT_3, 1, 4, {}), (FORMAT_4, 1, 4, {}), (FORMAT_2, 2, 1, {}),
            (FORMAT_3, 2, 4, {"pi2bpsk": 1}), (FORMAT_2, 1, 2, {}), (FORMAT_4, 1, 5, {"occ_length_4": 1}),
            (FORMAT_3, 7 if reason == "rejected" else 1, 4, {}),
        ]
        users = [user(format, prbs, symbols, rng, **fields) for format, prbs, symbols, fields in shapes]
        plan = SlotPlan(number, [UserPlan(d, 10.0) for d in users])
        place(plan.users)
        if reason == "rejected":
            plan.last_beat = (7, users[7].start_symbol, 12 * users[7].start_prb)
        elif reason == "count":
            plan.last_beat = (9, users[0].start_symbol, 12 * users[0].start_prb)
        else:
            outside = users[3].start_symbol + 1 if users[3].start_symbol < 13 else 12
            plan.last_beat = (3, outside, 12 * users[3].start_prb)
        plans.append(plan)
    return plans


RUNS = {
    "registers": (registers_slots, 11),
    "workload": (workload_slots, 1),
    "formats": (formats_slots, 2),
    "errors": (errors_slots, 3),
    "backpressure": (backpressure_slots, 4),
    "back_to_back": (back_to_back_slots, 5),
    "resets": (resets_slots, 6),
    "random": (random_slots, 7),
    "stream": (stream_slots, 8),
    "review": (review_slots, 9),
}


def run_slots(name):
    """Built slots of one bench run, with the grid carried from slot to slot."""
    planner, seed = RUNS[name]
    rng = np.random.default_rng(seed)
    grid = {}
    return [build(plan, rng, grid) for plan in planner(rng)]
