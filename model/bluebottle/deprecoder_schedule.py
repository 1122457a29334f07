import collections

from model.bluebottle.deprecoder import FACTORS

FORMAT_2 = 0
FORMAT_3 = 1
FORMAT_4 = 2

SAMPLE_INTERVAL = 2
RING_ADDRESSES = 128
SYMBOL_RECORDS = 4
BYPASS_DEPTH = 32
PIPELINE_DEPTH = 8
LOAD_LATENCY = 2
READOUT_CREDITS = 6
READOUT_LATENCY = 5
REGISTER_ENTRIES = 32

SymbolTiming = collections.namedtuple(
    "SymbolTiming", "input_done output_done stall")


def footprint(prb_count):
    """Ring addresses of one symbol: six words a row, rows split over two macros."""
    return 6 * ((prb_count + 1) // 2)


def column_pairs(prb_count):
    """Column pairs of the first pass that share one register-file batch."""
    for pairs in (6, 3, 2, 1):
        if 2 * pairs * prb_count <= REGISTER_ENTRIES:
            return pairs
    return 1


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


def transfer_steps(words0, words1):
    """Macro masks of a load or store, two words a cycle."""
    steps = []
    for index in range(max(words0, words1)):
        mask = 0
        if index < words0:
            mask |= 1
        if index < words1:
            mask |= 2
        steps.append(mask)
    return steps


def compute_schedule(prb_count, item):
    """Issue cycles of one batch, relative to its first issue.

    Butterflies of stage A run for both vectors, then stage B.  A vector's
    stage B waits until its last stage A result is written back.  Returns
    (cycles the compute side is held, cycles until the bank can be stored).
    """
    _, vectors, _, _, issues_a, issues_b = item
    per_vector_a = issues_a // vectors
    per_vector_b = issues_b // vectors
    cycle = 0
    last_a = []
    for _ in range(vectors):
        cycle += per_vector_a
        last_a.append(cycle - 1)
    last_issue = cycle - 1
    if per_vector_b:
        for vector in range(vectors):
            cycle = max(cycle, last_a[vector] + PIPELINE_DEPTH)
            cycle += per_vector_b
        last_issue = cycle - 1
    if last_issue < 0:
        return 0, 0
    return cycle, last_issue + PIPELINE_DEPTH


def readout_words(prb_count):
    """(macro, samples) of each read in output order: X[k] and X[k+1] share a word."""
    words = []
    for k2 in range(12):
        for pair in range((prb_count + 1) // 2):
            samples = 2 if 2 * pair + 1 < prb_count else 1
            words.append((k2 % 2, samples))
    return words


def simulate(arrivals, banks=2, sample_interval=SAMPLE_INTERVAL,
             bypass_depth=BYPASS_DEPTH, trace=None):
    """Cycle model of the de-precoder.

    arrivals holds (cycle the combiner offers the last sample, N, format) for
    each OFDM symbol in stream order, with the cover length as an optional
    fourth item for format 4.  Returns a SymbolTiming for each.
    """
    count = len(arrivals)
    spreading_of = [item[3] if len(item) > 3 else 2 for item in arrivals]
    arrivals = [item[:3] for item in arrivals]
    requested = []
    for last, size, form in arrivals:
        requested.append([last - sample_interval * (size - 1 - index) for index in range(size)])

    # state of the input side
    symbol_in = 0
    sample_in = 0
    last_accept = -10 ** 9
    input_done = [None] * count
    ring_used = 0
    records = 0
    bypass_fill = 0
    bypass_samples = collections.deque()
    pair_pending = None

    # engine state
    load_queue = collections.deque()
    store_queue = collections.deque()
    bank_free = banks
    loaded_batches = collections.deque()
    computing = collections.deque()
    compute_free = 0
    compute_done = collections.deque()
    port_busy = None
    stored_pass_one = {}
    pass_one_total = {}
    batches_left = {}
    transformed = collections.deque()

    # readout and output state
    readout = None
    readout_fifo = collections.deque()
    in_flight = collections.deque()
    output_symbol = 0
    output_sample = 0
    output_done = [None] * count
    size_of = [size for _, size, _ in arrivals]
    format_of = [form for _, _, form in arrivals]
    output_count = []
    for (_, size, form), spreading in zip(arrivals, spreading_of):
        if form == FORMAT_4:
            output_count.append(size // spreading)
        else:
            output_count.append(size)

    cycle = min(r[0] for r in requested) if requested else 0
    limit = cycle + 200000
    while output_symbol < count and cycle < limit:
        ports = 0

        # INPUT WRITE
        if pair_pending is not None:
            ports |= pair_pending
            pair_pending = None

        # INPUT ACCEPT
        if symbol_in < count:
            size = size_of[symbol_in]
            form = format_of[symbol_in]
            ready = cycle >= requested[symbol_in][sample_in] and cycle >= last_accept + sample_interval
            if ready and form == FORMAT_2:
                ready = bypass_fill < bypass_depth
            elif ready and sample_in % 24 == 0:
                ready = ring_used + 6 <= RING_ADDRESSES
                if sample_in == 0:
                    ready = ready and records < SYMBOL_RECORDS
            if ready:
                last_accept = cycle
                if form == FORMAT_2:
                    bypass_fill += 1
                    bypass_samples.append((symbol_in, cycle))
                else:
                    prb_count = size // 12
                    if sample_in % 24 == 0:
                        ring_used += 6
                    if sample_in == 0:
                        records += 1
                        if trace is not None:
                            trace.append((cycle, symbol_in, "first sample"))
                    if sample_in % 2 == 1:
                        row = sample_in // 12
                        pair_pending = 1 << (row % 2)
                sample_in += 1
                if sample_in == size:
                    input_done[symbol_in] = cycle
                    if form != FORMAT_2:
                        prb_count = size // 12
                        items = batches(prb_count)
                        pass_one_total[symbol_in] = sum(1 for item in items if item[0] == 1)
                        stored_pass_one[symbol_in] = 0
                        batches_left[symbol_in] = len(items)
                        for item in items:
                            load_queue.append((symbol_in, item))
                    symbol_in += 1
                    sample_in = 0

        # READOUT
        while in_flight and in_flight[0][0] <= cycle:
            readout_fifo.extend(in_flight.popleft()[1])
        if readout is None and transformed:
            symbol = transformed.popleft()
            readout = [symbol, readout_words(size_of[symbol] // 12), 0]
            if trace is not None:
                trace.append((cycle, symbol, "readout"))
        if readout is not None:
            symbol, words, index = readout
            credit = len(readout_fifo) + sum(len(item[1]) for item in in_flight) + 2 <= READOUT_CREDITS
            macro, samples = words[index]
            mask = 1 << macro
            if credit and not (mask & ports):
                ports |= mask
                readout[2] += 1
                if format_of[symbol] == FORMAT_4:
                    spreading = spreading_of[symbol]
                    emitted = [symbol] if readout[2] % spreading == 0 else []
                else:
                    emitted = [symbol] * samples
                in_flight.append((cycle + READOUT_LATENCY, emitted))
                if readout[2] == len(words):
                    if trace is not None:
                        trace.append((cycle, symbol, "freed"))
                    ring_used -= footprint(size_of[symbol] // 12)
                    records -= 1
                    readout = None

        # ENGINE PORT SIDE
        if port_busy is None:
            if store_queue:
                job = store_queue.popleft()
                port_busy = ("store", job, transfer_steps(job[1][2], job[1][3]))
            elif load_queue and bank_free > 0:
                symbol, item = load_queue[0]
                barrier = item[0] == 1 or stored_pass_one.get(symbol, 0) == pass_one_total.get(symbol, 0)
                if barrier:
                    load_queue.popleft()
                    bank_free -= 1
                    port_busy = ("load", (symbol, item), transfer_steps(item[2], item[3]))
        if port_busy is not None:
            kind, job, steps = port_busy
            if steps and not (steps[0] & ports):
                ports |= steps[0]
                steps.pop(0)
            if not steps:
                if kind == "load":
                    loaded_batches.append((job, cycle + LOAD_LATENCY))
                else:
                    symbol, item = job
                    bank_free += 1
                    if item[0] == 1:
                        stored_pass_one[symbol] += 1
                    batches_left[symbol] -= 1
                    if batches_left[symbol] == 0:
                        transformed.append(symbol)
                        if trace is not None:
                            trace.append((cycle, symbol, "transformed"))
                port_busy = None

        # ENGINE COMPUTE SIDE
        while computing and cycle >= computing[0][1]:
            store_queue.append(computing.popleft()[0])
        if compute_free <= cycle and loaded_batches and cycle >= loaded_batches[0][1]:
            job, _ = loaded_batches.popleft()
            held, ready = compute_schedule(size_of[job[0]] // 12, job[1])
            compute_free = cycle + held
            computing.append((job, cycle + ready))

        # OUTPUT MERGE
        if output_symbol < count:
            form = format_of[output_symbol]
            emitted = False
            if form == FORMAT_2:
                if bypass_samples and bypass_samples[0][0] == output_symbol and bypass_samples[0][1] < cycle:
                    bypass_samples.popleft()
                    bypass_fill -= 1
                    emitted = True
            elif readout_fifo and readout_fifo[0] == output_symbol:
                readout_fifo.popleft()
                emitted = True
            if emitted:
                output_sample += 1
                if output_sample == output_count[output_symbol]:
                    output_done[output_symbol] = cycle
                    output_symbol += 1
                    output_sample = 0

        cycle += 1

    result = []
    for index in range(count):
        stall = None
        if input_done[index] is not None:
            stall = input_done[index] - requested[index][-1]
        result.append(SymbolTiming(input_done[index], output_done[index], stall))
    return result


def symbol_timing(arrivals, sample_interval=SAMPLE_INTERVAL):
    """Cycle of each symbol's last output sample, for the slot schedule model."""
    return [timing.output_done for timing in simulate(arrivals, sample_interval=sample_interval)]


def sustained_cycles(prb_count, symbols=10, banks=2, form=FORMAT_3):
    """Cycles per symbol at the combiner's pace, stalls included, in steady state."""
    size = 12 * prb_count
    arrivals = [(SAMPLE_INTERVAL * size * (index + 1) - 1, size, form)
                for index in range(symbols)]
    timing = simulate(arrivals, banks=banks)
    first = timing[1].input_done
    last = timing[-1].input_done
    latency = timing[-1].output_done - timing[-1].input_done
    return (last - first) / (symbols - 2), latency, timing[-1].stall
