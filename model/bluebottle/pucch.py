"""Slot-level model: descriptors and the RE beats of a slot to the LLR beats and registers of the block."""

from dataclasses import dataclass, field

from . import combiner
from . import deprecoder
from . import descriptor as dsc
from . import dmrs
from . import estimator
from . import soft_buffer
from .demapper import demap, user_fields

COUNTER_MAX = 0xFFFF


@dataclass
class Beat:
    data: int
    user: int
    last: int = 0


@dataclass
class SlotResult:
    fields: list = field(default_factory=list)        # (user, tag, LLRs) in output order
    llr_beats: list = field(default_factory=list)     # (tdata, tuser, tlast)
    soft_words: int = 0
    drop_unarmed: int = 0
    drop_user: int = 0
    drop_region: int = 0
    rejected: int = 0                                 # one bit a user
    allocation_res: int = 0                           # REs of the processed users, DMRS and data
    unwritten: list = field(default_factory=list)     # (user, pair) that no beat wrote


# DMRS
def references(descriptor, slot_number):
    """Reference values of every DMRS symbol in the estimator's order."""
    return dmrs.user_references(descriptor, slot_number)


# INGEST
def ingest(descriptors, user_count, prearm_beats, beats, grid):
    """Writes the beats of one armed slot into grid {pair: word} and returns the drop counts.

    prearm_beats arrive before ARM. Ingest closes at the first beat with last
    set, or at CLOSE after the last beat when none has it.
    """
    drops = {"unarmed": len(prearm_beats), "user": 0, "region": 0}
    written = set()
    ingesting = True
    for beat in beats:
        if not ingesting:
            drops["unarmed"] += 1
            continue
        user = beat.user & 0x7F
        symbol = (beat.user >> 7) & 0xF
        subcarrier = (beat.user >> 11) & 0xFFF
        descriptor = descriptors.get(user) if user < user_count else None
        if descriptor is None or not descriptor.accepted:
            drops["user"] += 1
        else:
            pair = dsc.pair_address(descriptor, symbol, subcarrier)
            if pair is None:
                drops["region"] += 1
            else:
                grid[pair] = beat.data
                written.add(pair)
        if beat.last:
            ingesting = False
    return drops, written


# PROCESSING
def process_user(descriptor, slot_number, grid):
    """(part 1, part 2) LLRs of one accepted user."""
    rx = estimator.user_rx(descriptor, grid)
    estimate = estimator.estimate(descriptor, rx, references(descriptor, slot_number))
    samples = combiner.combine(descriptor, estimate.h, estimate.noise, rx)
    stream = [deprecoder.Sample(s.i, s.q, s.gain, s.last_symbol, s.last_user, descriptor.format,
                                descriptor.prb_count, descriptor.occ_length_4, descriptor.occ_index)
              for s in samples]
    symbols = [(i, q, gain) for i, q, gain, _, _ in deprecoder.deprecode(stream)]
    return demap(descriptor, slot_number, symbols)


def run_slot(descriptors, user_count, slot_number, beats, prearm_beats=(), grid=None):
    """One slot from ARM to slot done.

    descriptors maps a user to its committed descriptor (bit 63 set by the
    range check), as the descriptor SRAM holds it when ingest starts. grid
    carries the grid memory between slots and may be None.
    """
    if grid is None:
        grid = {}
    result = SlotResult()
    drops, written = ingest(descriptors, user_count, list(prearm_beats), beats, grid)
    result.drop_unarmed = min(drops["unarmed"], COUNTER_MAX)
    result.drop_user = min(drops["user"], COUNTER_MAX)
    result.drop_region = min(drops["region"], COUNTER_MAX)

    for user in range(user_count):
        descriptor = descriptors[user]
        if not dsc.sequencer_accepts(descriptor):
            result.rejected |= 1 << user
            continue
        for offset in range(dsc.region_pairs(descriptor)):
            if descriptor.grid_base + offset not in written:
                result.unwritten.append((user, descriptor.grid_base + offset))
        result.allocation_res += 12 * descriptor.prb_count * descriptor.symbol_count
        result.fields += user_fields(user, descriptor, process_user(descriptor, slot_number, grid))

    result.llr_beats = soft_buffer.beats(result.fields)
    result.soft_words = len(soft_buffer.ring_words(result.fields))
    return result
