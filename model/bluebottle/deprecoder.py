import math

PRB_COUNTS = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16)

# Radix of the first and second stage of each M-point DFT (1 means no stage)
FACTORS = {
    1: (1, 1),
    2: (2, 1),
    3: (3, 1),
    4: (4, 1),
    5: (5, 1),
    6: (2, 3),
    8: (2, 4),
    9: (3, 3),
    10: (5, 2),
    12: (3, 4),
    15: (5, 3),
    16: (4, 4),
}

TWELVE_FACTORS = (3, 4)

TWIDDLE_BITS = 14
BUTTERFLY_SHIFT = 15
GAIN_RECIPROCAL_BITS = 32

FORMAT_2 = 0
FORMAT_3 = 1
FORMAT_4 = 2


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_up(value):
    return math.floor(value + 0.5)


# CONSTANTS

def twiddle_quarter(prb_count):
    """cos and sin of 2 pi r / N for r below N / 4, scaled by 2^14."""
    size = 12 * prb_count
    table = []
    for r in range(size // 4):
        angle = 2.0 * math.pi * r / size
        table.append((round_half_up(math.cos(angle) * (1 << TWIDDLE_BITS)),
                      round_half_up(math.sin(angle) * (1 << TWIDDLE_BITS))))
    return table


def rotate_quarter(value, quarter):
    """Multiply by j^quarter exactly."""
    re, im = value
    for _ in range(quarter % 4):
        re, im = -im, re
    return (re, im)


def twiddle(prb_count, index):
    """exp(+j 2 pi index / N) with N = 12 M, from the quarter table."""
    size = 12 * prb_count
    quarter_size = size // 4
    index %= size
    quarter, remainder = divmod(index, quarter_size)
    return rotate_quarter(twiddle_quarter(prb_count)[remainder], quarter)


def butterfly_constant(radix, power):
    """exp(+j 2 pi power / radix), scaled by 2^14."""
    power %= radix
    if power == 0:
        return (1 << TWIDDLE_BITS, 0)
    if radix in (2, 4):
        return rotate_quarter((1 << TWIDDLE_BITS, 0), power * 4 // radix)
    angle = 2.0 * math.pi * power / radix
    return (round_half_up(math.cos(angle) * (1 << TWIDDLE_BITS)),
            round_half_up(math.sin(angle) * (1 << TWIDDLE_BITS)))


def stage_count(prb_count):
    first, second = FACTORS[prb_count]
    return (first > 1) + (second > 1) + 2


def output_scale(prb_count):
    """Real factor 2^S / sqrt(N) at 2^14, with S the butterfly stages of both passes."""
    value = (1 << stage_count(prb_count)) / math.sqrt(12 * prb_count)
    return round_half_up(value * (1 << TWIDDLE_BITS))


def gain_reciprocal(size):
    # Rounded up so that a sum exactly at half an LSB still rounds up
    return -(-(1 << GAIN_RECIPROCAL_BITS) // size)


# ARITHMETIC

def twiddle_multiply(sample, factor):
    re = sample[0] * factor[0] - sample[1] * factor[1]
    im = sample[0] * factor[1] + sample[1] * factor[0]
    return (saturate(round_shift(re, TWIDDLE_BITS)),
            saturate(round_shift(im, TWIDDLE_BITS)))


def butterfly(inputs):
    """Radix-r inverse DFT of r samples, halved, round half up, saturated."""
    radix = len(inputs)
    if radix == 1:
        return list(inputs)
    outputs = []
    for k in range(radix):
        re = 0
        im = 0
        for i, (a_re, a_im) in enumerate(inputs):
            c_re, c_im = butterfly_constant(radix, i * k)
            re += a_re * c_re - a_im * c_im
            im += a_re * c_im + a_im * c_re
        outputs.append((saturate(round_shift(re, BUTTERFLY_SHIFT)),
                        saturate(round_shift(im, BUTTERFLY_SHIFT))))
    return outputs


def small_dft(vector, factors, twiddle_of):
    """Two-stage DFT of len(vector) = P Q points.

    Stage A runs Q radix-P butterflies on positions Q p + q, stage B runs P
    radix-Q butterflies on the twiddled results.  twiddle_of(q, kA) gives the
    inner twiddle.  Returns the outputs in natural order kA + P kB.
    """
    first, second = factors
    size = first * second
    assert len(vector) == size
    stage_a = [[None] * first for _ in range(second)]
    for q in range(second):
        stage_a[q] = butterfly([vector[second * p + q] for p in range(first)])
    result = [None] * size
    for k_a in range(first):
        inputs = [twiddle_multiply(stage_a[q][k_a], twiddle_of(q, k_a))
                  for q in range(second)]
        outputs = butterfly(inputs)
        for k_b in range(second):
            result[k_a + first * k_b] = outputs[k_b]
    return result


def inverse_dft(samples, prb_count):
    """Bit-exact inverse DFT of N = 12 M samples of 16-bit I and Q.

    Pass one runs twelve M-point DFTs on the columns x[12 n1 + n2].  Pass
    two multiplies by the twiddle exp(+j 2 pi n2 k1 / N) and runs M
    twelve-point DFTs on the rows.  The 1/sqrt(N) scale is applied last.
    """
    size = 12 * prb_count
    assert len(samples) == size
    factors = FACTORS[prb_count]

    # PASS ONE
    def first_twiddle(q, k_a):
        return twiddle(prb_count, 12 * q * k_a)

    rows = [[None] * 12 for _ in range(prb_count)]
    for column in range(12):
        vector = [samples[12 * n1 + column] for n1 in range(prb_count)]
        for k1, value in enumerate(small_dft(vector, factors, first_twiddle)):
            rows[k1][column] = value

    # PASS TWO
    def second_twiddle(q, k_a):
        return twiddle(prb_count, prb_count * q * k_a)

    result = [None] * size
    for k1 in range(prb_count):
        vector = [twiddle_multiply(rows[k1][n2], twiddle(prb_count, n2 * k1))
                  for n2 in range(12)]
        for k2, value in enumerate(small_dft(vector, TWELVE_FACTORS, second_twiddle)):
            result[k1 + prb_count * k2] = value

    # OUTPUT SCALE
    scale = (output_scale(prb_count), 0)
    return [twiddle_multiply(value, scale) for value in result]


def cover_conjugate_power(occ_length_4, occ_index, block):
    """Power of j in conj(w_n) for block q of a cover (38.211 clause 6.3.2.6.3)."""
    spreading = 4 if occ_length_4 else 2
    return (4 // spreading) * occ_index * block % 4


def despread(values, occ_length_4, occ_index):
    """Mean of the SF cover-weighted copies of each of the 12 / SF symbols."""
    spreading = 4 if occ_length_4 else 2
    length = 12 // spreading
    shift = 2 if occ_length_4 else 1
    result = []
    for m in range(length):
        re = 0
        im = 0
        for block in range(spreading):
            power = cover_conjugate_power(occ_length_4, occ_index, block)
            part = rotate_quarter(values[m + block * length], power)
            re += part[0]
            im += part[1]
        result.append((round_shift(re, shift), round_shift(im, shift)))
    return result


def gain_mean(gains):
    size = len(gains)
    value = round_shift(sum(gains) * gain_reciprocal(size), GAIN_RECIPROCAL_BITS)
    return min(value, 0xFFFF)


# STREAM

class Sample:
    __slots__ = ("i", "q", "gain", "last_symbol", "last_user", "format",
                 "prb_count", "occ_length_4", "occ_index")

    def __init__(self, i, q, gain, last_symbol, last_user, format,
                 prb_count, occ_length_4=0, occ_index=0):
        self.i = i
        self.q = q
        self.gain = gain
        self.last_symbol = last_symbol
        self.last_user = last_user
        self.format = format
        self.prb_count = prb_count
        self.occ_length_4 = occ_length_4
        self.occ_index = occ_index


def deprecode(samples):
    """Turn the combiner's sample stream into the demapper's symbol stream.

    Each output is (i, q, gain, last_symbol, last_user).
    """
    output = []
    pending = []
    for sample in samples:
        if sample.format == FORMAT_2:
            output.append((sample.i, sample.q, sample.gain,
                           sample.last_symbol, sample.last_user))
            continue
        pending.append(sample)
        if not sample.last_symbol:
            continue
        prb_count = 1 if sample.format == FORMAT_4 else sample.prb_count
        assert len(pending) == 12 * prb_count
        values = inverse_dft([(s.i, s.q) for s in pending], prb_count)
        if sample.format == FORMAT_4:
            values = despread(values, sample.occ_length_4, sample.occ_index)
        gain = gain_mean([s.gain for s in pending])
        for index, (re, im) in enumerate(values):
            last = index == len(values) - 1
            output.append((re, im, gain, int(last), int(last and sample.last_user)))
        pending = []
    return output
