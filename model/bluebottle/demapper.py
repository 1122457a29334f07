"""LLRs, descrambling and UCI field split of the demapper."""

from model.bluebottle import descriptor as dsc
from model.bluebottle.gold import gold_bits

# UCI FIELD TAGS
FIELD_HARQ_SR = 0
FIELD_CSI1 = 1
FIELD_CSI2 = 2

# LLR SCALING
QPSK_SHIFT = 14
BPSK_SHIFT = 15
LLR_LIMIT = 31


def modulation_order(descriptor):
    if descriptor.format != dsc.FORMAT_2 and descriptor.pi2bpsk:
        return 1
    return 2


def subcarriers_per_symbol(descriptor):
    """Modulation symbols of one data symbol, after despreading for format 4."""
    return dsc.bits_per_data_symbol(descriptor) // modulation_order(descriptor)


def scrambling_init(descriptor):
    return (descriptor.rnti << 15) + descriptor.data_id


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def llr(component, gain, shift):
    return saturate(round_shift(component * gain, shift))


def symbol_sets(descriptor):
    """Set index (0, 1 or 2) of each data symbol, in time order.

    A data symbol belongs to set j when its distance to the nearest DMRS
    symbol is j + 1, which reproduces 38.212 Table 6.3.1.6-1.
    """
    dmrs = dsc.dmrs_symbols(descriptor)
    sets = []
    for symbol in dsc.data_symbols(descriptor):
        distance = min(abs(symbol - position) for position in dmrs)
        sets.append(distance - 1)
    return sets


def part1_subcarriers(descriptor):
    """Part 1 subcarriers of each data symbol of a format 3 or 4 user (38.212 clause 6.3.1.6).

    part1_bits is taken in whole modulation symbols, so an odd count with
    QPSK loses its last bit.
    """
    order = modulation_order(descriptor)
    per_symbol = subcarriers_per_symbol(descriptor)
    sets = symbol_sets(descriptor)
    sizes = [sets.count(j) for j in range(3)]
    wanted = min(descriptor.part1_bits // order, per_symbol * len(sets))

    # Smallest set that completes part 1
    filled = 0
    split_set = 0
    while filled + sizes[split_set] * per_symbol < wanted:
        filled += sizes[split_set] * per_symbol
        split_set += 1
    remainder = wanted - filled
    base, extra = divmod(remainder, sizes[split_set])

    counts = []
    for j in sets:
        if j < split_set:
            counts.append(per_symbol)
        elif j == split_set:
            counts.append(base + (1 if extra > 0 else 0))
            extra -= 1
        else:
            counts.append(0)
    return counts


def field_of_bits(descriptor):
    """0 for part 1 or 1 for part 2, for every coded bit in stream order."""
    total = dsc.total_coded_bits(descriptor)
    if descriptor.format == dsc.FORMAT_2:
        first = min(descriptor.part1_bits, total)
        return [0] * first + [1] * (total - first)
    order = modulation_order(descriptor)
    per_symbol = subcarriers_per_symbol(descriptor)
    fields = []
    for count in part1_subcarriers(descriptor):
        fields += [0] * (count * order) + [1] * ((per_symbol - count) * order)
    return fields


def field_tags(descriptor):
    first = FIELD_HARQ_SR if descriptor.part1_is_harq else FIELD_CSI1
    return first, FIELD_CSI2


def demap(descriptor, slot_number, symbols):
    """Descrambled LLRs of one user, split into its two UCI parts.

    symbols holds (i, q, gain) for every modulation symbol of the user in
    stream order: I and Q at unit magnitude 2^12 and the gain in U12.4. The
    stream must hold exactly E_tot / Q_m symbols. QPSK gives bit 2n from I
    and bit 2n + 1 from Q, shifted by 14. pi/2-BPSK uses I + Q for even n and
    Q - I for odd n, shifted by 15, so a noiseless symbol has the same LLR
    magnitude in both. Every LLR is rounded half up, clipped to -31 .. +31 and
    negated where c(n) is 1, with c_init = n_RNTI * 2^15 + n_ID. The slot
    number does not enter data scrambling and is not used.

    Returns (part1, part2) as lists of LLRs, positive for bit 0.
    """
    del slot_number
    order = modulation_order(descriptor)
    raw = []
    for index, (i, q, gain) in enumerate(symbols):
        if order == 2:
            raw.append(llr(i, gain, QPSK_SHIFT))
            raw.append(llr(q, gain, QPSK_SHIFT))
        elif index % 2 == 0:
            raw.append(llr(i + q, gain, BPSK_SHIFT))
        else:
            raw.append(llr(q - i, gain, BPSK_SHIFT))

    fields = field_of_bits(descriptor)
    if len(raw) != len(fields):
        raise ValueError(f"{len(raw)} LLRs for {len(fields)} coded bits")
    scrambling = gold_bits(scrambling_init(descriptor), 0, len(raw))

    parts = ([], [])
    for value, bit, field in zip(raw, scrambling, fields):
        parts[field].append(-value if bit else value)
    return parts


def user_fields(user, descriptor, parts):
    """(user, tag, LLRs) of each non-empty field, in ring order."""
    return [(user, tag, llrs) for tag, llrs in zip(field_tags(descriptor), parts) if llrs]
