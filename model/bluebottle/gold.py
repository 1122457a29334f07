NC = 1600
DEGREE = 31
MASK = (1 << DEGREE) - 1

# Taps t of x(n + 31) = sum x(n + t)
X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)

# Exponent digits taken MSB first, two bits a step
EXPONENT_BITS = 16
EXPONENT_DIGIT = 2


def next_state(state, taps):
    """Advance a window (bit i = x(n + i)) by one step."""
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << (DEGREE - 1))


def times_z(poly, taps):
    """Multiply a residue by z modulo the characteristic polynomial."""
    poly <<= 1
    if poly >> DEGREE:
        poly &= MASK
        for tap in taps:
            poly ^= 1 << tap
    return poly


def square(poly, taps):
    spread = 0
    for i in range(DEGREE):
        if (poly >> i) & 1:
            spread |= 1 << (2 * i)
    for degree in range(2 * DEGREE - 2, DEGREE - 1, -1):
        if (spread >> degree) & 1:
            spread ^= 1 << degree
            for tap in taps:
                spread ^= 1 << (degree - DEGREE + tap)
    return spread


def power_of_z(exponent, taps):
    """z^exponent modulo the polynomial, two exponent bits a step as in the RTL."""
    residue = 1
    for shift in range(EXPONENT_BITS - EXPONENT_DIGIT, -1, -EXPONENT_DIGIT):
        residue = square(square(residue, taps), taps)
        for _ in range((exponent >> shift) & 3):
            residue = times_z(residue, taps)
    return residue


def jump(state, residue, taps):
    """Window advanced by the exponent whose residue is given."""
    result = 0
    window = state
    for index in range(DEGREE):
        if (residue >> index) & 1:
            result ^= window
        window = next_state(window, taps)
    return result


def positioned_states(c_init, first):
    exponent = NC + first
    x1 = jump(1, power_of_z(exponent, X1_TAPS), X1_TAPS)
    x2 = jump(c_init & MASK, power_of_z(exponent, X2_TAPS), X2_TAPS)
    return x1, x2


def gold_bits(c_init, first, count):
    """c(n) for n = first .. first + count - 1."""
    if not 0 <= first < (1 << 15):
        raise ValueError("first must be 0 to 32767")
    x1, x2 = positioned_states(c_init, first)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = next_state(x1, X1_TAPS)
        x2 = next_state(x2, X2_TAPS)
    return bits


def gold_value(c_init, first, width):
    """Sum of 2^m c(first + m) for m below width."""
    value = 0
    for index, bit in enumerate(gold_bits(c_init, first, width)):
        value |= bit << index
    return value
