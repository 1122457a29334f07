"""Writes the beat script and expected outcomes that the ingest bench replays."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.bluebottle import descriptor  # noqa: E402
from model.bluebottle import ingest  # noqa: E402

OUTCOME_CODES = {ingest.WRITTEN: 0, ingest.DROP_UNARMED: 1, ingest.DROP_USER: 2, ingest.DROP_REGION: 3}


def user_table(generator):
    """Committed descriptors: regions packed from pair 0, odd users of some slots rejected."""
    words = []
    base = 0
    for user in range(descriptor.USERS):
        form = generator.choice((descriptor.FORMAT_2, descriptor.FORMAT_3, descriptor.FORMAT_4))
        d = descriptor.Descriptor(format=form)
        if form == descriptor.FORMAT_2:
            d.prb_count = generator.randint(1, 3)
            d.symbol_count = generator.randint(1, 2)
            d.hopping = int(d.symbol_count == 2 and generator.random() < 0.5)
        elif form == descriptor.FORMAT_3:
            d.prb_count = generator.choice((1, 2, 3))
            d.symbol_count = generator.randint(4, 6)
            d.hopping = generator.randint(0, 1)
        else:
            d.prb_count = 1
            d.symbol_count = generator.randint(4, 7)
            d.hopping = generator.randint(0, 1)
        d.start_symbol = generator.randint(0, 14 - d.symbol_count)
        d.start_prb = generator.randint(0, 275 - d.prb_count)
        d.second_hop_prb = generator.randint(0, 275 - d.prb_count)
        if base + descriptor.region_pairs(d) > descriptor.GRID_PAIRS:
            base = 0
        d.grid_base = base
        base += descriptor.region_pairs(d)
        if user % 7 == 3:
            d.prb_count = 7 if form == descriptor.FORMAT_3 else 17
        words.append(d.committed().word0())
    return words


class Script:
    """The model's ingest with the stream rule of the control registers on top."""

    def __init__(self, generator, words):
        self.generator = generator
        self.model = ingest.Ingest(words)
        self.stream_open = False
        self.lines = []

    def arm(self, count):
        if self.stream_open:
            self.lines.append("R")
            return False
        self.model.arm(count)
        self.lines.append(f"A {count:02x}")
        return True

    def close(self):
        self.model.close()
        self.stream_open = False
        self.lines.append("C")

    def gap(self, cycles):
        self.lines.append(f"G {cycles:02x}")

    def beat(self, user, symbol, subcarrier, last=0):
        data = self.generator.getrandbits(256)
        outcome, pair = self.model.beat(user, symbol, subcarrier, last, data)
        self.stream_open = not last
        tuser = ingest.join_tuser(user, symbol, subcarrier)
        self.lines.append(f"B {tuser:06x} {last} {data:064x} {OUTCOME_CODES[outcome]} {pair or 0:03x} "
                          f"{int(self.stream_open)}")
        if self.generator.random() < 0.1:
            self.gap(self.generator.randint(1, 6))


def region_beats(d, user):
    beats = []
    for relative, offset in descriptor.region_layout(d):
        subcarrier = 12 * descriptor.prb_first(d, relative) + offset
        beats.append((user, d.start_symbol + relative, subcarrier))
    return beats


def stray_beat(generator, d, user):
    """A beat of this user that misses its region in one way."""
    relative = generator.randrange(d.symbol_count)
    first = descriptor.prb_first(d, relative)
    symbol = d.start_symbol + relative
    subcarrier = 12 * first + 2 * generator.randrange(6 * d.prb_count)
    kind = generator.randrange(5)
    if kind == 0:
        symbol = (d.start_symbol + d.symbol_count + generator.randrange(3)) % 16
    elif kind == 1 and d.start_symbol > 0:
        symbol = generator.randrange(d.start_symbol)
    elif kind == 2:
        subcarrier += 1
    elif kind == 3:
        subcarrier = 12 * (first + d.prb_count) + 2 * generator.randrange(4)
    elif first > 0:
        subcarrier = 12 * first - 2 * generator.randint(1, min(6, 6 * first))
    return user, symbol, subcarrier % 4096


def slot(script, words, count, closing="last", stray_fraction=0.2):
    generator = script.generator
    beats = []
    for user in range(count):
        d = descriptor.decode(words[user])
        if d.accepted:
            beats += region_beats(d, user)
        else:
            beats += generator.sample(region_beats(d, user), 4)
        for _ in range(generator.randint(0, 3)):
            beats.append(stray_beat(generator, d, user))
    for _ in range(int(stray_fraction * len(beats))):
        beats.append((generator.randrange(count, 128) if count < 128 else 0, 0, 0))
    generator.shuffle(beats)
    for index, (user, symbol, subcarrier) in enumerate(beats):
        last = int(closing == "last" and index == len(beats) - 1)
        script.beat(user, symbol, subcarrier, last)
    if closing == "command":
        script.close()


def build(seed):
    generator = random.Random(seed)
    words = user_table(generator)
    script = Script(generator, words)

    # Beats before any slot leave the stream open, so the ARM is refused
    # until CLOSE ends the stream
    for _ in range(4):
        script.beat(generator.randrange(128), generator.randrange(14), 2 * generator.randrange(2048))
    assert not script.arm(12)
    script.close()
    script.gap(4)

    # A mixed slot closed by its last beat, then strays after the close
    assert script.arm(12)
    slot(script, words, 12)
    for index in range(3):
        script.beat(0, 0, 0, last=int(index == 2))
    script.gap(8)

    # The front end begins the next slot before the host arms: the ARM is
    # refused, the slot's beats are dropped as unarmed up to its last beat,
    # and the ARM after that takes the following slot whole
    for _ in range(5):
        script.beat(generator.randrange(12), generator.randrange(14), 2 * generator.randrange(2048))
    assert not script.arm(12)
    slot(script, words, 12, stray_fraction=0.0)
    assert script.arm(12)
    slot(script, words, 12)
    script.gap(8)

    # An empty slot closed by command
    assert script.arm(0)
    for _ in range(6):
        script.beat(generator.randrange(128), 0, 0)
    script.close()
    script.gap(8)

    # A slot closed by command, then one whose last beat is itself dropped
    assert script.arm(20)
    slot(script, words, 20, closing="command")
    script.gap(3)
    assert script.arm(5)
    slot(script, words, 5, closing="none")
    script.beat(100, 0, 0, last=1)
    script.gap(8)

    # A slot of many users
    assert script.arm(128)
    slot(script, words, 24, stray_fraction=0.0)
    script.beat(127, 15, 4094, last=1)
    script.beat(1, 1, 1)
    return words, script.lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=str(ROOT / "tests/cases/ingest/beats.txt"))
    arguments = parser.parse_args()

    words, lines = build(arguments.seed)
    with open(arguments.output, "w") as output:
        output.write(f"// generated by tests/units/ingest/generate_vectors.py --seed {arguments.seed}\n")
        for user, word0 in enumerate(words):
            output.write(f"D {user:02x} {word0:016x}\n")
        for line in lines:
            output.write(line + "\n")
        output.write("E\n")
    beats = [line for line in lines if line.startswith("B")]
    counts = {}
    for line in beats:
        counts[line.split()[4]] = counts.get(line.split()[4], 0) + 1
    print(f"{len(beats)} beats, outcomes {dict(sorted(counts.items()))}")


if __name__ == "__main__":
    main()
