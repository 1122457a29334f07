from dataclasses import dataclass

from . import descriptor as dsc

ANTENNAS = 4
REFERENCE_ONE = 1 << 14
ESTIMATE_WORDS = 128

# Exact floor(u / 3) for 0 <= u < 3 * 2^16 as (u * THIRD) >> THIRD_SHIFT.
THIRD = 174763
THIRD_SHIFT = 19


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# USER GEOMETRY
def dmrs_symbol_list(descriptor):
    """Allocation symbols that carry DMRS, in the order they are estimated."""
    if descriptor.format == dsc.FORMAT_2:
        return tuple(range(descriptor.symbol_count))
    return dsc.dmrs_symbols(descriptor)


def hop_count(descriptor):
    return 2 if descriptor.hopping else 1


def dmrs_per_prb(descriptor):
    """DMRS REs of one PRB in one symbol (n_s)."""
    return 4 if descriptor.format == dsc.FORMAT_2 else 12


def dmrs_subcarriers(descriptor):
    """DMRS subcarriers of one symbol, counted from the allocation's first subcarrier."""
    prbs = range(descriptor.prb_count)
    if descriptor.format == dsc.FORMAT_2:
        return [12 * prb + k for prb in prbs for k in dsc.FORMAT2_DMRS_SUBCARRIERS]
    return [12 * prb + k for prb in prbs for k in range(12)]


def symbols_per_hop(descriptor):
    return len(dmrs_symbol_list(descriptor)) // hop_count(descriptor)


def group_size(descriptor):
    """DMRS REs of one PRB in one hop (n)."""
    return dmrs_per_prb(descriptor) * symbols_per_hop(descriptor)


def estimate_word_count(descriptor):
    return 2 * descriptor.prb_count * hop_count(descriptor)


def noise_divisor(descriptor):
    """n_s (n_s - 1) times the PRB-symbol groups of the user."""
    size = dmrs_per_prb(descriptor)
    groups = descriptor.prb_count * len(dmrs_symbol_list(descriptor))
    return size * (size - 1) * groups


# ARITHMETIC
def conjugate_product(received, reference):
    yi, yq = received
    ri, rq = reference
    return yi * ri + yq * rq, yq * ri - yi * rq


def scaled_product(value):
    """One product component in received units, as the noise path keeps it."""
    return saturate(round_shift(value, 14), 18)


def divide_sum(total, size):
    """sat16(floor((total + size * 2^13) / (size * 2^14))), computed as the RTL does."""
    shift = (size & -size).bit_length() - 1
    odd = size >> shift
    exponent = 14 + shift
    quotient = (total + odd * (1 << (exponent - 1))) >> exponent
    if odd == 1:
        return saturate(quotient, 16)
    if odd != 3:
        raise ValueError(f"group size {size} is not 2^e or 3 * 2^e")
    clamped = max(-3 * (1 << 15), min(3 * (1 << 15) - 1, quotient))
    return ((clamped + 3 * (1 << 15)) * THIRD >> THIRD_SHIFT) - (1 << 15)


def divide_noise(residual, divisor):
    quotient = (residual + divisor // 2) // divisor
    return min(quotient, (1 << 32) - 1)


@dataclass
class Estimate:
    h: list        # [hop][prb][antenna] -> (i, q)
    noise: list    # [antenna]
    residual: list  # [antenna], R before the division


def estimate(descriptor, rx, references):
    """Estimates of one user.

    rx[s][k][a] is the received (i, q) of allocation symbol s, subcarrier k
    from the allocation's first subcarrier, antenna a. references[j] lists the
    reference (i, q) of the j-th DMRS symbol in subcarrier order.
    """
    symbols = dmrs_symbol_list(descriptor)
    if len(references) != len(symbols):
        raise ValueError("one reference list per DMRS symbol")
    subcarriers = dmrs_subcarriers(descriptor)
    per_prb = dmrs_per_prb(descriptor)
    size = group_size(descriptor)
    prbs = descriptor.prb_count

    h = [[[(0, 0)] * ANTENNAS for _ in range(prbs)] for _ in range(hop_count(descriptor))]
    power = [0] * ANTENNAS
    group_power = [0] * ANTENNAS
    first_of_hop = set()
    seen_hops = set()
    for j, symbol in enumerate(symbols):
        hop = dsc.hop_of_symbol(descriptor, symbol)
        if hop not in seen_hops:
            first_of_hop.add(j)
            seen_hops.add(hop)

    for j, symbol in enumerate(symbols):
        hop = dsc.hop_of_symbol(descriptor, symbol)
        if len(references[j]) != len(subcarriers):
            raise ValueError(f"DMRS symbol {j} needs {len(subcarriers)} references")
        for prb in range(prbs):
            for antenna in range(ANTENNAS):
                total_i = total_q = 0
                scaled_i = scaled_q = 0
                for index in range(prb * per_prb, (prb + 1) * per_prb):
                    received = rx[symbol][subcarriers[index]][antenna]
                    zi, zq = conjugate_product(received, references[j][index])
                    total_i += zi
                    total_q += zq
                    ri = scaled_product(zi)
                    rq = scaled_product(zq)
                    scaled_i += ri
                    scaled_q += rq
                    power[antenna] += ri * ri + rq * rq
                group_power[antenna] += scaled_i * scaled_i + scaled_q * scaled_q

                part_i = divide_sum(total_i, size)
                part_q = divide_sum(total_q, size)
                if j in first_of_hop:
                    h[hop][prb][antenna] = (part_i, part_q)
                else:
                    old_i, old_q = h[hop][prb][antenna]
                    h[hop][prb][antenna] = (saturate(old_i + part_i, 16),
                                            saturate(old_q + part_q, 16))

    divisor = noise_divisor(descriptor)
    residual = [per_prb * power[a] - group_power[a] for a in range(ANTENNAS)]
    noise = [divide_noise(r, divisor) for r in residual]
    return Estimate(h=h, noise=noise, residual=residual)


# ESTIMATE MEMORY
def pack_half(value):
    i, q = value
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def estimate_words(descriptor, result, base):
    """Estimate SRAM words of one user, {address: word}."""
    words = {}
    prbs = descriptor.prb_count
    for hop, per_hop in enumerate(result.h):
        for prb, antennas in enumerate(per_hop):
            k = hop * prbs + prb
            for half in range(2):
                word = pack_half(antennas[2 * half]) | (pack_half(antennas[2 * half + 1]) << 32)
                words[(base + 2 * k + half) % ESTIMATE_WORDS] = word
    return words


def unpack_word(word):
    def signed(value):
        return value - (1 << 16) if value & 0x8000 else value
    return [(signed((word >> (32 * n)) & 0xFFFF), signed((word >> (32 * n + 16)) & 0xFFFF))
            for n in range(2)]


# GRID ACCESS
def user_rx(descriptor, grid):
    """rx[s][k][a] of one user from grid words {pair: 256-bit word}."""
    d = descriptor
    rx = []
    for s in range(d.symbol_count):
        row = []
        for k in range(12 * d.prb_count):
            pair = (d.grid_base + s * 6 * d.prb_count + k // 2) % dsc.GRID_PAIRS
            word = grid.get(pair, 0)
            re = k % 2
            antennas = []
            for a in range(ANTENNAS):
                field = word >> (128 * re + 32 * a)
                i = field & 0xFFFF
                q = (field >> 16) & 0xFFFF
                antennas.append((i - (1 << 16) if i & 0x8000 else i,
                                 q - (1 << 16) if q & 0x8000 else q))
            row.append(antennas)
        rx.append(row)
    return rx


def grid_word(res):
    """256-bit grid word of two REs, res[r][a] = (i, q)."""
    word = 0
    for r in range(2):
        for a in range(ANTENNAS):
            word |= pack_half(res[r][a]) << (128 * r + 32 * a)
    return word
