import math

from . import descriptor as dsc
from .gold import gold_bits, gold_value

ONE = 1 << 14
QPSK_LEVEL = 11585              # 2^14 / sqrt(2), rounded
SLOT_SYMBOLS = 14

# PHASE TO I/Q
ADDRESS_BITS = 10               # table addresses per turn: 1024
OCTANT = 1 << (ADDRESS_BITS - 3)

# CONSTANT DIVISIONS AS MULTIPLY AND SHIFT
# (value * factor) >> shift equals value // divisor over the stated range
DIVIDE_30_ID = (1093, 15)       # n_ID below 1024
DIVIDE_30_BYTE = (274, 13)      # values below 256
DIVIDE_12_BYTE = (342, 12)
DIVIDE_31 = (16913, 19)         # 2 N (u + 1) below 11,460

# FORMAT 4 CYCLIC SHIFT m0, 38.211 Table 6.4.1.3.3.1-1, by cover length and index
FORMAT4_M0 = {2: (0, 6), 4: (0, 6, 3, 9)}

# BASE SEQUENCE PHASES phi(n), in units of pi / 4
# 38.211 Table 5.2.2.2-2, M_ZC = 12, rows u = 0 to 29
PHI_12 = [[int(value) for value in row.split()] for row in (
    "-3 +1 -3 -3 -3 +3 -3 -1 +1 +1 +1 -3",
    "-3 +3 +1 -3 +1 +3 -1 -1 +1 +3 +3 +3",
    "-3 +3 +3 +1 -3 +3 -1 +1 +3 -3 +3 -3",
    "-3 -3 -1 +3 +3 +3 -3 +3 -3 +1 -1 -3",
    "-3 -1 -1 +1 +3 +1 +1 -1 +1 -1 -3 +1",
    "-3 -3 +3 +1 -3 -3 -3 -1 +3 -1 +1 +3",
    "+1 -1 +3 -1 -1 -1 -3 -1 +1 +1 +1 -3",
    "-1 -3 +3 -1 -3 -3 -3 -1 +1 -1 +1 -3",
    "-3 -1 +3 +1 -3 -1 -3 +3 +1 +3 +3 +1",
    "-3 -1 -1 -3 -3 -1 -3 +3 +1 +3 -1 -3",
    "-3 +3 -3 +3 +3 -3 -1 -1 +3 +3 +1 -3",
    "-3 -1 -3 -1 -1 -3 +3 +3 -1 -1 +1 -3",
    "-3 -1 +3 -3 -3 -1 -3 +1 -1 -3 +3 +3",
    "-3 +1 -1 -1 +3 +3 -3 -1 -1 -3 -1 -3",
    "+1 +3 -3 +1 +3 +3 +3 +1 -1 +1 -1 +3",
    "-3 +1 +3 -1 -1 -3 -3 -1 -1 +3 +1 -3",
    "-1 -1 -1 -1 +1 -3 -1 +3 +3 -1 -3 +1",
    "-1 +1 +1 -1 +1 +3 +3 -1 -1 -3 +1 -3",
    "-3 +1 +3 +3 -1 -1 -3 +3 +3 -3 +3 -3",
    "-3 -3 +3 -3 -1 +3 +3 +3 -1 -3 +1 -3",
    "+3 +1 +3 +1 +3 -3 -1 +1 +3 +1 -1 -3",
    "-3 +3 +1 +3 -3 +1 +1 +1 +1 +3 -3 +3",
    "-3 +3 +3 +3 -1 -3 -3 -1 -3 +1 +3 -3",
    "+3 -1 -3 +3 -3 -1 +3 +3 +3 -3 -1 -3",
    "-3 -1 +1 -3 +1 +3 +3 +3 -1 -3 +3 +3",
    "-3 +3 +1 -1 +3 +3 -3 +1 -1 +1 -1 +1",
    "-1 +1 +3 -3 +1 -1 +1 -1 -1 -3 +1 -1",
    "-3 -3 +3 +3 +3 -3 -1 +1 -3 +3 +1 -3",
    "+1 -1 +3 +1 +1 -1 -1 -1 +1 +3 -3 +1",
    "-3 +3 -3 +3 -3 -3 +3 -1 -1 +1 +3 -3",
)]

# 38.211 Table 5.2.2.2-4, M_ZC = 24, rows u = 0 to 29
PHI_24 = [[int(value) for value in row.split()] for row in (
    "-1 -3 +3 -1 +3 +1 +3 -1 +1 -3 -1 -3 -1 +1 +3 -3 -1 -3 +3 +3 +3 -3 -3 -3",
    "-1 -3 +3 +1 +1 -3 +1 -3 -3 +1 -3 -1 -1 +3 -3 +3 +3 +3 -3 +1 +3 +3 -3 -3",
    "-1 -3 -3 +1 -1 -1 -3 +1 +3 -1 -3 -1 -1 -3 +1 +1 +3 +1 -3 -1 -1 +3 -3 -3",
    "+1 -3 +3 -1 -3 -1 +3 +3 +1 -1 +1 +1 +3 -3 -1 -3 -3 -3 -1 +3 -3 -1 -3 -3",
    "-1 +3 -3 -3 -1 +3 -1 -1 +1 +3 +1 +3 -1 -1 -3 +1 +3 +1 -1 -3 +1 -1 -3 -3",
    "-3 -1 +1 -3 -3 +1 +1 -3 +3 -1 -1 -3 +1 +3 +1 -1 -3 -1 -3 +1 -3 -3 -3 -3",
    "-3 +3 +1 +3 -1 +1 -3 +1 -3 +1 -1 -3 -1 -3 -3 -3 -3 -1 -1 -1 +1 +1 -3 -3",
    "-3 +1 +3 -1 +1 -1 +3 -3 +3 -1 -3 -1 -3 +3 -1 -1 -1 -3 -1 -1 -3 +3 +3 -3",
    "-3 +1 -3 +3 -1 -1 -1 -3 +3 +1 -1 -3 -1 +1 +3 -1 +1 -1 +1 -3 -3 -3 -3 -3",
    "+1 +1 -1 -3 -1 +1 +1 -3 +1 -1 +1 -3 +3 -3 -3 +3 -1 -3 +1 +3 -3 +1 -3 -3",
    "-3 -3 -3 -1 +3 -3 +3 +1 +3 +1 -3 -1 -1 -3 +1 +1 +3 +1 -1 -3 +3 +1 +3 -3",
    "-3 +3 -1 +3 +1 -1 -1 -1 +3 +3 +1 +1 +1 +3 +3 +1 -3 -3 -1 +1 -3 +1 +3 -3",
    "+3 -3 +3 -1 -3 +1 +3 +1 -1 -1 -3 -1 +3 -3 +3 -1 -1 +3 +3 -3 -3 +3 -3 -3",
    "-3 +3 -1 +3 -1 +3 +3 +1 +1 -3 +1 +3 -3 +3 -3 -3 -1 +1 +3 -3 -1 -1 -3 -3",
    "-3 +1 -3 -1 -1 +3 +1 +3 -3 +1 -1 +3 +3 -1 -3 +3 -3 -1 -1 -3 -3 -3 +3 -3",
    "-3 -1 -1 -3 +1 -3 -3 -1 -1 +3 -1 +1 -1 +3 +1 -3 -1 +3 +1 +1 -1 -1 -3 -3",
    "-3 -3 +1 -1 +3 +3 -3 -1 +1 -1 -1 +1 +1 -1 -1 +3 -3 +1 -3 +1 -1 -1 -1 -3",
    "+3 -1 +3 -1 +1 -3 +1 +1 -3 -3 +3 -3 -1 -1 -1 -1 -1 -3 -3 -1 +1 +1 -3 -3",
    "-3 +1 -3 +1 -3 -3 +1 -3 +1 -3 -3 -3 -3 -3 +1 -3 -3 +1 +1 -3 +1 +1 -3 -3",
    "-3 -3 +3 +3 +1 -1 -1 -1 +1 -3 -1 +1 -1 +3 -3 -1 -3 -1 -1 +1 -3 +3 -1 -3",
    "-3 -3 -1 -1 -1 -3 +1 -1 -3 -1 +3 -3 +1 -3 +3 -3 +3 +3 +1 -1 -1 +1 -3 -3",
    "+3 -1 +1 -1 +3 -3 +1 +1 +3 -1 -3 +3 +1 -3 +3 -1 -1 -1 -1 +1 -3 -3 -3 -3",
    "-3 +1 -3 +3 -3 +1 -3 +3 +1 -1 -3 -1 -3 -3 -3 -3 +1 +3 -1 +1 +3 +3 +3 -3",
    "-3 -1 +1 -3 -1 -1 +1 +1 +1 +3 +3 -1 +1 -1 +1 -1 -1 -3 -3 -3 +3 +1 -1 -3",
    "-3 +3 -1 -3 -1 -1 -1 +3 -1 -1 +3 -3 -1 +3 -3 +3 -3 -1 +3 +1 +1 -1 -3 -3",
    "-3 +1 -1 -3 -3 -1 +1 -3 -1 -3 +1 +1 -1 +1 +1 +3 +3 +3 -1 +1 -1 +1 -1 -3",
    "-1 +3 -1 -1 +3 +3 -1 -1 -1 +3 -1 -3 +1 +3 +1 +1 -3 -3 -3 -1 -3 -1 -3 -3",
    "+3 -3 -3 -1 +3 +3 -3 -1 +3 +1 +1 +1 +3 -1 +3 -3 -1 +3 -1 +3 +1 -1 -3 -3",
    "-3 +1 -3 +1 -3 +1 +1 +3 +1 -3 -3 -1 +1 +3 -1 -3 +3 +1 -1 -3 -3 -3 -3 -3",
    "+3 -3 -1 +1 +3 -1 -1 -3 -1 +3 -1 -3 -1 -3 +3 -1 +3 +1 +1 -3 +3 -3 -3 -3",
)]


def divide(value, constant):
    factor, shift = constant
    return (value * factor) >> shift


# SEQUENCE PARAMETERS
def largest_prime_below(limit):
    for candidate in range(limit - 1, 1, -1):
        if all(candidate % d for d in range(2, math.isqrt(candidate) + 1)):
            return candidate
    raise ValueError(limit)


def symbol_hop(descriptor, symbol):
    """n_hop of an absolute symbol, also defined for symbols outside the allocation."""
    relative = (symbol - descriptor.start_symbol) % 16
    return int(bool(descriptor.hopping) and relative >= descriptor.symbol_count // 2)


def group_and_sequence(descriptor, symbol, slot_number):
    """(u, v) of 38.211 clause 6.3.2.2.1 with n_ID = dmrs_id[9:0]."""
    n_id = descriptor.dmrs_id & 0x3FF
    quotient = divide(n_id, DIVIDE_30_ID)
    remainder = n_id - 30 * quotient
    n_hop = symbol_hop(descriptor, symbol)
    f_gh = 0
    v = 0
    if descriptor.group_hopping == dsc.HOPPING_GROUP:
        value = gold_value(quotient, 16 * slot_number + 8 * n_hop, 8)
        f_gh = value - 30 * divide(value, DIVIDE_30_BYTE)
    elif descriptor.group_hopping == dsc.HOPPING_SEQUENCE and descriptor.prb_count >= 6:
        v = gold_bits(32 * quotient + remainder, 2 * slot_number + n_hop, 1)[0]
    u = (f_gh + remainder) % 30
    return u, v


def cyclic_shift(descriptor, symbol, slot_number):
    """(m0 + n_cs(n_s, l)) mod 12 of 38.211 clause 6.3.2.2.2, with m_cs = 0."""
    n_id = descriptor.dmrs_id & 0x3FF
    n_cs = gold_value(n_id, 8 * SLOT_SYMBOLS * slot_number + 8 * symbol, 8)
    m0 = 0
    if descriptor.format == dsc.FORMAT_4:
        m0 = FORMAT4_M0[dsc.occ_length(descriptor)][descriptor.occ_index]
    return (m0 + n_cs - 12 * divide(n_cs, DIVIDE_12_BYTE)) % 12


def zc_root(n_zc, u, v):
    """q of 38.211 clause 5.2.2.1, as floor(2 q_bar) = A and q = (A + 1) / 2 -+ v."""
    a = divide(2 * n_zc * (u + 1), DIVIDE_31)
    q = ((a + 1) >> 1) + (-v if a & 1 else v)
    return q % n_zc


# EXACT PHASES
def low_papr_phases(prb_count, u, v, shift):
    """Phase of each of the 12 M values as (numerator, denominator) of a turn."""
    length = 12 * prb_count
    if prb_count <= 2:
        table = PHI_12 if prb_count == 1 else PHI_24
        return [((2 * shift * n + 3 * table[u][n]) % 24, 24) for n in range(length)]
    n_zc = largest_prime_below(length)
    q = zc_root(n_zc, u, v)
    denominator = 12 * n_zc
    phases = []
    for n in range(length):
        m = n % n_zc
        phases.append(((n_zc * shift * n - 12 * q * (m * (m + 1) // 2)) % denominator, denominator))
    return phases


def table_address(numerator, denominator):
    """Round half up of numerator / denominator turns to 1 / 1024 turn."""
    scaled = (numerator << (ADDRESS_BITS + 1)) + denominator
    return scaled // (2 * denominator) % (1 << ADDRESS_BITS)


# COSINE AND SINE OF THE FIRST OCTANT, entries 0 to 128
def _rounded(value):
    return math.floor(value + 0.5)


OCTANT_COSINE = [_rounded(ONE * math.cos(2 * math.pi * x / (8 * OCTANT))) for x in range(OCTANT + 1)]
OCTANT_SINE = [_rounded(ONE * math.sin(2 * math.pi * x / (8 * OCTANT))) for x in range(OCTANT + 1)]


def unit_vector(address):
    """(I, Q) at 2^14 for an angle of address / 1024 turn, by octant symmetry."""
    octant = address >> (ADDRESS_BITS - 3)
    index = address & (OCTANT - 1)
    if octant & 1:
        index = OCTANT - index
    c = OCTANT_COSINE[index]
    s = OCTANT_SINE[index]
    return (
        (c, s), (s, c), (-s, c), (-c, s),
        (-c, -s), (-s, -c), (s, -c), (c, -s),
    )[octant]


# REFERENCES OF ONE DMRS SYMBOL
def format2_references(descriptor, symbol, slot_number):
    """38.211 clause 6.4.1.3.2, m counted from common resource block 0."""
    n_id0 = descriptor.dmrs_id
    c_init = ((((SLOT_SYMBOLS * slot_number + symbol + 1) * (2 * n_id0 + 1)) << 17) + 2 * n_id0) % (1 << 31)
    prb = descriptor.second_hop_prb if symbol_hop(descriptor, symbol) else descriptor.start_prb
    bits = gold_bits(c_init, 8 * prb, 8 * descriptor.prb_count)
    return [(QPSK_LEVEL * (1 - 2 * bits[2 * m]), QPSK_LEVEL * (1 - 2 * bits[2 * m + 1]))
            for m in range(4 * descriptor.prb_count)]


def sequence_phases(descriptor, symbol, slot_number):
    u, v = group_and_sequence(descriptor, symbol, slot_number)
    shift = cyclic_shift(descriptor, symbol, slot_number)
    return low_papr_phases(descriptor.prb_count, u, v, shift)


def references(descriptor, symbol, slot_number):
    """Reference values (I, Q) of one DMRS symbol l (absolute in the slot), subcarrier order."""
    if descriptor.format == dsc.FORMAT_2:
        return format2_references(descriptor, symbol, slot_number)
    return [unit_vector(table_address(numerator, denominator))
            for numerator, denominator in sequence_phases(descriptor, symbol, slot_number)]


def user_references(descriptor, slot_number):
    """References of every DMRS symbol of a user, in the estimator's order."""
    if descriptor.format == dsc.FORMAT_2:
        symbols = range(descriptor.symbol_count)
    else:
        symbols = dsc.dmrs_symbols(descriptor)
    return [references(descriptor, descriptor.start_symbol + s, slot_number) for s in symbols]


# FLOATING POINT FORM OF 38.211 CLAUSE 5.2.2
def exact_references(descriptor, symbol, slot_number):
    u, v = group_and_sequence(descriptor, symbol, slot_number)
    alpha = 2 * math.pi * cyclic_shift(descriptor, symbol, slot_number) / 12
    length = 12 * descriptor.prb_count
    values = []
    for n in range(length):
        if descriptor.prb_count <= 2:
            table = PHI_12 if descriptor.prb_count == 1 else PHI_24
            base = table[u][n] * math.pi / 4
        else:
            n_zc = largest_prime_below(length)
            q_bar = n_zc * (u + 1) / 31
            q = math.floor(q_bar + 0.5) + v * (-1) ** math.floor(2 * q_bar)
            m = n % n_zc
            base = -math.pi * q * m * (m + 1) / n_zc
        angle = alpha * n + base
        values.append((ONE * math.cos(angle), ONE * math.sin(angle)))
    return values
