from dataclasses import dataclass

from . import descriptor as dsc

ANTENNAS = 4
SYMBOL_SHIFT = 12
GAIN_FRACTION = 4
GAIN_MAX = (1 << 16) - 1

# Reciprocal input and D carry 16 fraction bits
FRACTION = 16
RECIPROCAL_NUMERATOR = (1 << 31) - 1

# SHIFT LIMITS
RATIO_SHIFT_MAX = 17
DENOMINATOR_SHIFT_MAX = 50
OUTPUT_SHIFT_MAX = 47


@dataclass
class Sample:
    i: int
    q: int
    gain: int
    last_symbol: bool
    last_user: bool


# ARITHMETIC
def round_shift(value, shift):
    """Round half up: add half an LSB of the result, then shift right arithmetically."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def reciprocal(value):
    """(q, k) with 1 / value close to q * 2^-(k + 16), for 2^16 <= value < 2^50.

    The value is normalized to a 16-bit mantissa m by truncation, and q is
    floor((2^31 - 1) / m), which always lies in [2^15, 2^16).
    """
    if not 1 << FRACTION <= value < 1 << 50:
        raise ValueError(f"reciprocal input {value} out of range")
    exponent = value.bit_length() - 1
    mantissa = value >> (exponent - 15)
    return RECIPROCAL_NUMERATOR // mantissa, exponent


# PER USER
def noise_scale(noise):
    """Reciprocal noise ratios r_a (16 bits) and their common exponent K.

    1 / noise_a is close to r_a * 2^-K. A noise of zero is taken as one LSB.
    """
    terms = [reciprocal(max(value, 1) << FRACTION) for value in noise]
    common = min(exponent for _, exponent in terms)
    ratios = []
    for mantissa, exponent in terms:
        shift = min(exponent - common, RATIO_SHIFT_MAX)
        ratios.append(round_shift(mantissa, shift))
    return ratios, common


# PER PRB
def normalization_shift(estimate):
    """Shift n in [0, 15] that brings the largest estimate component to 15 bits signed."""
    pattern = 0
    for value_i, value_q in estimate:
        for value in (value_i, value_q):
            pattern |= ~value if value < 0 else value
    return 15 - pattern.bit_length()


def normalize(value, shift):
    """floor(value * 2^(shift - 1)), which fits 15 bits signed."""
    return (value << shift) >> 1


@dataclass
class Weights:
    weights: list
    gain: int
    output_shift: int
    denominator: int


def prb_weights(estimate, ratios, common):
    """Weights of one PRB-hop: estimate[a] = (I, Q), ratios and common from noise_scale.

    The true weight of antenna a is close to W_a * 2^(32 - n - K - k_d), with
    k_d the exponent of the reciprocal of D.
    """
    shift = normalization_shift(estimate)
    scaled = [(normalize(i, shift), normalize(q, shift)) for i, q in estimate]

    # D = 1 + sum |H_a|^2 / noise_a, 16 fraction bits
    total = 0
    for (i, q), ratio in zip(scaled, ratios):
        power = round_shift(i * i + q * q, 14)
        total += power * ratio
    denominator_shift = min(common + 2 * shift - 16, DENOMINATOR_SHIFT_MAX)
    denominator = (1 << FRACTION) + round_shift(total << FRACTION, denominator_shift)
    gain = min(GAIN_MAX, round_shift(denominator, FRACTION - GAIN_FRACTION))
    inverse, inverse_exponent = reciprocal(denominator)

    # W_a = H_a / noise_a / D
    weights = []
    for (i, q), ratio in zip(scaled, ratios):
        factor = round_shift(ratio * inverse, 16)
        weights.append((round_shift(i * factor, 15), round_shift(q * factor, 15)))
    output_shift = min(shift + common + inverse_exponent - 32, OUTPUT_SHIFT_MAX)
    return Weights(weights, gain, output_shift, denominator)


# PER RE
def combine_re(weights, received):
    """Combined symbol (I, Q) of one RE: sum over antennas of conj(w_a) * y_a."""
    total_i = 0
    total_q = 0
    for (weight_i, weight_q), (value_i, value_q) in zip(weights.weights, received):
        total_i += weight_i * value_i + weight_q * value_q
        total_q += weight_i * value_q - weight_q * value_i
    result_i = saturate(round_shift(total_i << SYMBOL_SHIFT, weights.output_shift), 16)
    result_q = saturate(round_shift(total_q << SYMBOL_SHIFT, weights.output_shift), 16)
    return result_i, result_q


# STREAM ORDER
def data_subcarriers(descriptor):
    """Data subcarriers of one PRB."""
    if descriptor.format == dsc.FORMAT_2:
        return [k for k in range(12) if k not in dsc.FORMAT2_DMRS_SUBCARRIERS]
    return list(range(12))


def combine(descriptor, estimates, noise, rx):
    """Combine one user.

    descriptor: a descriptor.Descriptor (format, prb_count, symbol_count,
        hopping and additional_dmrs are used).
    estimates: estimates[hop][prb][antenna] = (I, Q), 16-bit signed, hop 0
        only without hopping.
    noise: four 32-bit unsigned noise powers, received units squared.
    rx: rx[symbol][subcarrier][antenna] = (I, Q), 16-bit signed, with the
        symbol counted from start_symbol and the subcarrier from the first
        subcarrier of that symbol's hop.

    Returns the Sample list in stream order: data symbols in time order, then
    PRBs, then data subcarriers.
    """
    ratios, common = noise_scale(noise)
    symbols = dsc.data_symbols(descriptor)
    subcarriers = data_subcarriers(descriptor)
    samples = []
    for symbol in symbols:
        hop = dsc.hop_of_symbol(descriptor, symbol)
        for prb in range(descriptor.prb_count):
            weights = prb_weights(estimates[hop][prb], ratios, common)
            for subcarrier in subcarriers:
                received = rx[symbol][12 * prb + subcarrier]
                value_i, value_q = combine_re(weights, received)
                samples.append(Sample(value_i, value_q, weights.gain, False, False))
        samples[-1].last_symbol = True
    samples[-1].last_user = True
    return samples
