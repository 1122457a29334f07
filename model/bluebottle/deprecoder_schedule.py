import collections

from model.bluebottle.deprecoder import FACTORS

FORMAT_2 = 0
FORMAT_3 = 1
FORMAT_4 = 2

ANTENNA_LANES = 1
SAMPLE_INTERVAL = 4 // ANTENNA_LANES
RING_ADDRESSES = 128
SYMBOL_RECORDS = 8
PIPELINE_DEPTH = 10
STAGE_B_JOBS = 6
READOUT_DEPTH = 8
READOUT_LATENCY = 6
GAIN_CYCLES = 17

SymbolTiming = collections.namedtuple(
    "SymbolTiming", "input_done output_done stall")


def engine_banks(antenna_lanes):
    """Register-file banks of the engine, as the RTL derives them from L."""
    return 3 if antenna_lanes > 1 else 1


def bypass_depth_of(antenna_lanes):
    """Format 2 samples that the bypass FIFO holds."""
    return 16 if antenna_lanes > 1 else 8


def footprint(prb_count):
    """Ring addresses of one symbol: six words a row, rows split over two macros."""
    return 6 * ((prb_count + 1) // 2)


def column_pairs(prb_count):
    """Column pairs of the first pass that share one register-file batch."""
    return {1: 6, 2: 6, 3: 3, 4: 2, 5: 2, 6: 2, 8: 2}.get(prb_count, 1)


def batches(prb_count):
    """Engine batches of one symbol: (pass, vectors, words of macro 0, of macro 1, issues of A, of B)."""
    first, second = FACTORS[prb_count]
    result = []
    if prb_count > 1:
        pairs = column_pairs(prb_count)
        vectors = 2 * pairs
        issues_a = vectors * second if first > 1 else 0
        issues_b = vectors * first if second > 1 else 0
        for _ in range(6 // pairs):
            result.append((1, vectors, pairs * ((prb_count + 1) // 2),
                           pairs * (prb_count // 2), issues_a, issues_b))
    for pair in range((prb_count + 1) // 2):
        vectors = 2 if 2 * pair + 1 < prb_count else 1
        result.append((2, vectors, 6, 6 if vectors == 2 else 0, 4 * vectors, 3 * vectors))
    return result


def port_steps(prb_count, item, store):
    """Macro masks of the load or store of one batch, one step a cycle."""
    second_pass, vectors = item[0] == 2, item[1]
    if second_pass:
        both = store or vectors == 2
        return [3 if both else 1] * 6
    steps = []
    for _ in range(vectors // 2):
        for row_pair in range((prb_count + 1) // 2):
            steps.append(3 if 2 * row_pair + 1 < prb_count else 1)
    return steps


def issue_plan(prb_count, item):
    """(stage, vector) of each butterfly issue of one batch, in order."""
    _, vectors, _, _, issues_a, issues_b = item
    plan = []
    for vector in range(vectors):
        plan += [("A", vector)] * (issues_a // vectors)
    for vector in range(vectors):
        plan += [("B", vector)] * (issues_b // vectors)
    return plan


def row_position(prb_count, k1):
    """Physical row of output k1 of pass one: Q (k1 mod P) + k1 div P."""
    first, second = FACTORS[prb_count]
    return second * (k1 % first) + k1 // first


def sweep_row(prb_count, pair, k2):
    """Row that holds X(2 pair + M k2) after the sweeps; M itself is the spare row of odd M."""
    if k2 // 3 < 2:
        return row_position(prb_count, 2 * pair)
    if 2 * pair + 1 < prb_count:
        return row_position(prb_count, 2 * pair + 1)
    return prb_count


def readout_words(prb_count, form=FORMAT_3, spreading=2, sweep=False):
    """(macro, samples) of each read in output order: X[k] and X[k+1] share a word.

    sweep selects the address map of the sweep engine, where the macro is the
    parity of the row that holds the word.
    """
    if form == FORMAT_4:
        length = 12 // spreading
        order = [m + block * length for m in range(length) for block in range(spreading)]
        if sweep:
            return [(sweep_row(1, 0, k) % 2, 1) for k in order]
        return [(k % 2, 1) for k in order]
    words = []
    for k2 in range(12):
        for pair in range((prb_count + 1) // 2):
            samples = 2 if 2 * pair + 1 < prb_count else 1
            macro = sweep_row(prb_count, pair, k2) % 2 if sweep else k2 % 2
            words.append((macro, samples))
    return words


# SWEEP ENGINE

SWEEP_WRITE = 12        # last read of a group to its first two words in the write buffer
SWEEP_CREDITS = 16      # words between read and write


def sweep_groups(prb_count):
    """Butterfly groups of the four sweeps of one symbol, in issue order.

    Each group is (stage, words, exponents). words holds the (row, word) of
    each slot, where row M is the spare row of odd M, and exponents the
    twiddle exponents of halves a and b of each slot. Stages 0 and 1 are pass
    one, 2 and 3 pass two. In stage 3 the two words of a row feed one
    butterfly (slots 0 and 1 the first, 2 and 3 the second); elsewhere halves a
    feed the first butterfly and halves b the second.
    """
    first, second = FACTORS[prb_count]
    groups = []
    if prb_count > 1:
        for word in range(6):
            for q in range(second):
                groups.append((0, [(second * p + q, word) for p in range(first)], [(0, 0)] * first))
    if second > 1:
        for word in range(6):
            for k_a in range(first):
                groups.append((1, [(second * k_a + q, word) for q in range(second)],
                               [(12 * q * k_a,) * 2 for q in range(second)]))
    for k1 in range(prb_count):
        for start in range(2):
            words = [start, start + 2, start + 4]
            groups.append((2, [(row_position(prb_count, k1), word) for word in words],
                           [(2 * word * k1, (2 * word + 1) * k1) for word in words]))
    for pair in range((prb_count + 1) // 2):
        rows = [row_position(prb_count, 2 * pair)]
        rows.append(row_position(prb_count, 2 * pair + 1) if 2 * pair + 1 < prb_count else prb_count)
        for k_a in range(3):
            words = [(row, 2 * k_a + half) for row in rows for half in range(2)]
            exponents = [(prb_count * 2 * half * k_a, prb_count * (2 * half + 1) * k_a)
                         for _ in rows for half in range(2)]
            groups.append((3, words, exponents))
    return groups


def sweep_slots(prb_count):
    """Engine slots of one symbol in issue order.

    Each slot is (stage, macro, spare, last of group, group size). A spare
    slot is a word of the spare row, which is written but never read.
    """
    slots = []
    for stage, words, _ in sweep_groups(prb_count):
        for index, (row, _) in enumerate(words):
            slots.append((stage, row % 2, row == prb_count, index == len(words) - 1, len(words)))
    return slots


class _SweepEngine:
    """Slot sequencer, datapath delay and write buffer of the sweep engine."""

    def __init__(self, credits):
        self.credits = credits
        self.job = None                 # [symbol, slots, next index]
        self.reserved = 0               # words read and not yet written
        self.groups = collections.deque()   # (cycle two words enter the buffer, [(macro, last, symbol)])
        self.buffer = collections.deque()   # (macro, last, symbol)
        self.group_words = []

    def write(self, cycle, ports):
        """Drain the write buffer in order, one word a macro, behind the intake writes."""
        written = []
        for position in range(min(2, len(self.buffer))):
            macro, last, symbol = self.buffer[position]
            if (ports >> macro) & 1:
                break
            if position == 1 and macro == self.buffer[0][0]:
                break
            ports |= 1 << macro
            written.append((last, symbol))
        return ports, written

    def read(self, cycle, ports):
        """Issue the next slot when its macro is free, the credits allow and the barrier is clear."""
        if self.job is None or self.job[2] == len(self.job[1]):
            return ports, False
        symbol, slots, index = self.job
        stage, macro, spare, last_of_group, _ = slots[index]
        if self.reserved + 1 > self.credits:
            return ports, False
        if index > 0 and slots[index - 1][0] != stage and self.reserved > 0:
            return ports, False
        if not spare:
            if (ports >> macro) & 1:
                return ports, False
            ports |= 1 << macro
        self.group_words.append((macro, False, symbol))
        if last_of_group:
            if index == len(slots) - 1:
                self.group_words[-1] = (macro, True, symbol)
            # the results enter the buffer two words a cycle
            for pair in range(0, len(self.group_words), 2):
                self.groups.append((cycle + SWEEP_WRITE + pair // 2, self.group_words[pair:pair + 2]))
            self.group_words = []
        self.job[2] += 1
        return ports, True

    def update(self, cycle, issued, written):
        """Registered state at the end of the cycle."""
        for _ in written:
            self.buffer.popleft()
        self.reserved += int(issued) - len(written)
        while self.groups and self.groups[0][0] == cycle + 1:
            self.buffer.extend(self.groups.popleft()[1])
        if self.job is not None and self.job[2] == len(self.job[1]):
            self.job = None


class _Engine:
    """Port and compute sequencers of the engine, advanced one cycle at a time."""

    def __init__(self, banks):
        self.bank_state = ["empty"] * banks
        self.bank_batch = [None] * banks
        self.load_bank = 0
        self.compute_bank = 0
        self.store_bank = 0
        self.job = None                 # [symbol, prb_count, batches, next index]
        self.port = None                # ("load" | "store", bank, steps, index)
        self.compute = None             # [bank, stage A plan, position, stage B plan, start]
        self.events = []                # (cycle, action)


def simulate(arrivals, banks=None, sample_interval=SAMPLE_INTERVAL,
             bypass_depth=None, trace=None,
             records=SYMBOL_RECORDS, depth=PIPELINE_DEPTH, antenna_lanes=None,
             credits=SWEEP_CREDITS, engine=None):
    """Cycle model of the de-precoder, sequencer for sequencer as in the RTL.

    arrivals holds (cycle the combiner offers the last sample, N, format) for
    each OFDM symbol in stream order, with the cover length as an optional
    fourth item for format 4.  Returns a SymbolTiming for each.  The engine
    is the one of antenna_lanes (the sweep engine at one lane, the bank
    engine at two), which by default follows from the sample interval
    (4 / L).  engine ("sweep" or "banks") overrides that choice, so
    engine="banks" at one lane is release 1.1's one-bank engine.  banks sets
    the bank engine's banks, credits the sweep engine's write buffer, and
    bypass_depth the bypass.
    """
    if antenna_lanes is None:
        antenna_lanes = max(1, 4 // sample_interval)
    sweep = antenna_lanes == 1 if engine is None else engine == "sweep"
    if banks is None:
        banks = engine_banks(antenna_lanes)
    if bypass_depth is None:
        bypass_depth = bypass_depth_of(antenna_lanes)
    count = len(arrivals)
    spreading_of = [item[3] if len(item) > 3 else 2 for item in arrivals]
    size_of = [item[1] for item in arrivals]
    format_of = [item[2] for item in arrivals]
    prb_of = [1 if form == FORMAT_4 else size // 12 for size, form in zip(size_of, format_of)]
    first_offer = [item[0] - sample_interval * (item[1] - 1) for item in arrivals]
    output_count = [size // spreading if form == FORMAT_4 else size
                    for size, form, spreading in zip(size_of, format_of, spreading_of)]
    batches_of = [batches(prb) if form != FORMAT_2 and not sweep else []
                  for prb, form in zip(prb_of, format_of)]
    slots_of = {}

    def log(cycle, symbol, what):
        if trace is not None:
            trace.append((cycle, symbol, what))

    # input side
    symbol_in = 0
    sample_in = 0
    last_accept = None
    input_done = [None] * count
    ring_used = 0
    record_count = 0
    job_queue = collections.deque()
    gain_ready = {}
    bypass = collections.deque()
    write_pending = 0

    engine = _Engine(banks)
    sweeper = _SweepEngine(credits)
    stage_b_jobs = collections.deque()     # [ready cycle, bank, issues left, last of batch]
    transformed = 0
    transformed_symbols = collections.deque()

    # read-out
    readout = None                      # [symbol, words, index]
    readout_wait = False
    spacing = False
    in_flight = collections.deque()     # (cycle the sample reaches the FIFO, symbol)
    fifo = collections.deque()

    output_symbol = 0
    output_sample = 0
    output_done = [None] * count

    cycle = min(first_offer) if count else 0
    limit = cycle + 500000
    while output_symbol < count and cycle < limit:
        ports = write_pending
        write_next = 0
        updates = []
        if sweep:
            ports, written = sweeper.write(cycle, ports)

        # INPUT
        if symbol_in < count:
            form = format_of[symbol_in]
            offered = cycle >= first_offer[symbol_in] + sample_interval * sample_in
            if last_accept is not None:
                offered = offered and cycle >= last_accept + sample_interval
            ready = True
            if form == FORMAT_2:
                ready = len(bypass) < bypass_depth
            else:
                if sample_in % 24 == 0 and ring_used > RING_ADDRESSES - 6:
                    ready = False
                if sample_in == 0 and record_count == records:
                    ready = False
            if offered and ready:
                last_accept = cycle
                if form == FORMAT_2:
                    bypass.append((cycle + 1, symbol_in))
                else:
                    if sample_in % 24 == 0:
                        ring_used += 6
                    if sample_in % 2 == 1:
                        write_next = 1 << ((sample_in // 12) % 2)
                sample_in += 1
                if sample_in == size_of[symbol_in]:
                    input_done[symbol_in] = cycle
                    if form != FORMAT_2:
                        updates.append(("record", symbol_in))
                        gain_ready[symbol_in] = cycle + GAIN_CYCLES
                    symbol_in += 1
                    sample_in = 0

        # READ-OUT
        if readout is None:
            if readout_wait:
                symbol = transformed_symbols[0]
                readout = [symbol, readout_words(prb_of[symbol], format_of[symbol],
                                                 spreading_of[symbol], sweep), 0]
                readout_wait = False
                log(cycle, symbol, "readout")
            elif transformed > 0 and gain_ready.get(transformed_symbols[0], cycle + 1) <= cycle:
                readout_wait = True
        if readout is not None:
            symbol, words, index = readout
            macro, samples = words[index]
            credit = len(in_flight) + len(fifo) + 2 <= READOUT_DEPTH
            if credit and not spacing and not (ports >> macro) & 1:
                ports |= 1 << macro
                if format_of[symbol] == FORMAT_4:
                    outputs = 1 if (index + 1) % spreading_of[symbol] == 0 else 0
                else:
                    outputs = samples
                for extra in range(outputs):
                    in_flight.append((cycle + READOUT_LATENCY + extra, symbol))
                spacing_next = samples == 2
                readout[2] += 1
                if readout[2] == len(words):
                    updates.append(("release", symbol))
                    readout = None
            else:
                spacing_next = False
        else:
            spacing_next = False

        # SWEEP ENGINE
        if sweep:
            job_free = sweeper.job is None
            ports, issued = sweeper.read(cycle, ports)
            sweeper.update(cycle, issued, written)
            for last, symbol in written:
                if last:
                    engine.events.append((cycle + 1, ("transformed", symbol)))
            if job_free and job_queue and job_queue[0][0] < cycle:
                _, symbol = job_queue.popleft()
                if symbol not in slots_of:
                    slots_of[symbol] = sweep_slots(prb_of[symbol])
                sweeper.job = [symbol, slots_of[symbol], 0]
                log(cycle, symbol, "engine")

        if not sweep:
            # ENGINE PORT SEQUENCER
            job_free = engine.job is None
            if engine.port is None:
                if engine.bank_state[engine.store_bank] == "done":
                    bank = engine.store_bank
                    symbol, item, _ = engine.bank_batch[bank]
                    engine.port = ["store", bank, port_steps(prb_of[symbol], item, True), 0]
                elif engine.job is not None and engine.bank_state[engine.load_bank] == "empty":
                    symbol, prb_count, items, position = engine.job
                    item = items[position]
                    barrier = (item[0] == 1 or position == 0 or items[position - 1][0] == 2
                               or all(state == "empty" for state in engine.bank_state))
                    if barrier:
                        bank = engine.load_bank
                        engine.bank_state[bank] = "loading"
                        engine.bank_batch[bank] = (symbol, item, position == len(items) - 1)
                        engine.port = ["load", bank, port_steps(prb_count, item, False), 0]
                        engine.load_bank = (engine.load_bank + 1) % banks
                        if position == len(items) - 1:
                            engine.job = None
                        else:
                            engine.job[3] += 1
            else:
                kind, bank, steps, index = engine.port
                # each macro's word of a step moves as soon as that macro is free
                granted = steps[index] & ~ports
                ports |= granted
                steps[index] &= ~granted
                if steps[index] == 0:
                    engine.port[3] += 1
                    if engine.port[3] == len(steps):
                        engine.port = None
                        if kind == "load":
                            engine.events.append((cycle + 1, ("loaded", bank)))
                        else:
                            symbol, _, last = engine.bank_batch[bank]
                            engine.events.append((cycle, ("stored", bank)))
                            engine.store_bank = (engine.store_bank + 1) % banks
                            if last:
                                engine.events.append((cycle + 1, ("transformed", symbol)))

            # ENGINE COMPUTE SEQUENCER
            # stage A of loaded batches in order; a vector's stage B waits as a job
            # and goes first once its stage A is written back
            queue_full = len(stage_b_jobs) == STAGE_B_JOBS
            if engine.compute is None and engine.bank_state[engine.compute_bank] == "loaded":
                bank = engine.compute_bank
                symbol, item, _ = engine.bank_batch[bank]
                engine.bank_state[bank] = "computing"
                plan = issue_plan(prb_of[symbol], item)
                a_plan = [step for step in plan if step[0] == "A"]
                b_plan = [step for step in plan if step[0] == "B"]
                engine.compute = [bank, a_plan, 0, b_plan, cycle + 1]
                engine.compute_bank = (engine.compute_bank + 1) % banks
            issued = False
            if stage_b_jobs and stage_b_jobs[0][0] <= cycle:
                issued = True
                stage_b_jobs[0][2] -= 1
                if stage_b_jobs[0][2] == 0:
                    _, bank, _, last = stage_b_jobs.popleft()
                    if last:
                        engine.events.append((cycle + depth - 1, ("done", bank)))
            if (not issued and not queue_full and engine.compute is not None
                    and cycle >= engine.compute[4]):
                bank, a_plan, position, b_plan, _ = engine.compute
                _, vector = a_plan[position]
                last_of_vector = position + 1 == len(a_plan) or a_plan[position + 1][1] != vector
                engine.compute[2] += 1
                if last_of_vector:
                    b_issues = sum(1 for step in b_plan if step[1] == vector)
                    last_vector = position + 1 == len(a_plan)
                    if b_issues:
                        stage_b_jobs.append([cycle + depth, bank, b_issues, last_vector])
                    elif last_vector:
                        engine.events.append((cycle + depth - 1, ("done", bank)))
                if engine.compute[2] == len(a_plan):
                    engine.compute = None

        # engine events and job intake
        remaining = []
        for when, (action, value) in engine.events:
            if when > cycle:
                remaining.append((when, (action, value)))
            elif action == "loaded":
                engine.bank_state[value] = "loaded"
            elif action == "done":
                engine.bank_state[value] = "done"
            elif action == "stored":
                engine.bank_state[value] = "empty"
            elif action == "transformed":
                transformed += 1
                transformed_symbols.append(value)
                log(cycle, value, "transformed")
        engine.events = remaining
        if not sweep and job_free and job_queue and job_queue[0][0] < cycle:
            _, symbol = job_queue.popleft()
            engine.job = [symbol, prb_of[symbol], batches_of[symbol], 0]

        # OUTPUT MERGE
        while in_flight and in_flight[0][0] <= cycle:
            fifo.append(in_flight.popleft()[1])
        if output_symbol < count:
            emitted = False
            if format_of[output_symbol] == FORMAT_2:
                if bypass and bypass[0][1] == output_symbol and bypass[0][0] <= cycle:
                    bypass.popleft()
                    emitted = True
            elif fifo and fifo[0] == output_symbol:
                fifo.popleft()
                emitted = True
            if emitted:
                output_sample += 1
                if output_sample == output_count[output_symbol]:
                    output_done[output_symbol] = cycle
                    output_symbol += 1
                    output_sample = 0

        # REGISTERED UPDATES
        for action, symbol in updates:
            if action == "record":
                record_count += 1
                job_queue.append((cycle, symbol))
            else:
                record_count -= 1
                ring_used -= footprint(prb_of[symbol])
                transformed -= 1
                transformed_symbols.popleft()
        write_pending = write_next
        spacing = spacing_next
        cycle += 1

    result = []
    for index in range(count):
        stall = None
        if input_done[index] is not None:
            stall = input_done[index] - arrivals[index][0]
        result.append(SymbolTiming(input_done[index], output_done[index], stall))
    return result


def symbol_timing(arrivals, sample_interval=SAMPLE_INTERVAL):
    """Cycle of each symbol's last output sample, for the slot schedule model."""
    return [timing.output_done for timing in simulate(arrivals, sample_interval=sample_interval)]


def sustained_cycles(prb_count, symbols=10, form=FORMAT_3, sample_interval=SAMPLE_INTERVAL,
                     **options):
    """Cycles per symbol at the combiner's pace in steady state, latency, last stall."""
    size = 12 * prb_count
    arrivals = [(sample_interval * size * (index + 1) - 1, size, form)
                for index in range(symbols)]
    timing = simulate(arrivals, sample_interval=sample_interval, **options)
    first = timing[1].input_done
    last = timing[-1].input_done
    latency = timing[-1].output_done - timing[-1].input_done
    return (last - first) / (symbols - 2), latency, timing[-1].stall
