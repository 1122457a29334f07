"""Test transmitter: random UCI coded bits to the REs of one PUCCH allocation.

Works in floating point at unit symbol power. Only the bench and the model
tests use it, to give the receiver chain realistic inputs.
"""

from dataclasses import dataclass, field

import numpy as np

from . import descriptor as dsc
from .gold import gold_bits

REFERENCE_ONE = 1 << 14
FORMAT2_DATA_SUBCARRIERS = tuple(k for k in range(12) if k not in dsc.FORMAT2_DMRS_SUBCARRIERS)


@dataclass
class User:
    index: int
    descriptor: dsc.Descriptor
    part1: list = field(default_factory=list)   # coded bits of the first UCI part
    part2: list = field(default_factory=list)   # coded bits of CSI part 2


# CODED BITS
def modulation_order(descriptor):
    if descriptor.format != dsc.FORMAT_2 and descriptor.pi2bpsk:
        return 1
    return 2


def symbols_per_data_symbol(descriptor):
    """Modulation symbols in one data symbol, before format 4 spreading."""
    return dsc.bits_per_data_symbol(descriptor) // modulation_order(descriptor)


def random_user(rng, index, descriptor):
    """A user with random coded bits for both parts, split as part1_bits says."""
    total = dsc.total_coded_bits(descriptor)
    first = min(descriptor.part1_bits, total)
    bits = [int(bit) for bit in rng.integers(0, 2, total)]
    return User(index, descriptor, bits[:first], bits[first:])


# MULTIPLEXING
def symbol_set_of_data_symbols(descriptor):
    """Set j of each data symbol in time order, j + 1 being its distance to the nearest DMRS symbol.

    The sets are those of 38.212 Table 6.3.1.6-1.
    """
    dmrs = dsc.dmrs_symbols(descriptor)
    return [min(abs(symbol - position) for position in dmrs) - 1 for symbol in dsc.data_symbols(descriptor)]


def part1_symbol_counts(descriptor, part1_length):
    """Part 1 modulation symbols in each data symbol (38.212 clause 6.3.1.6)."""
    per_symbol = symbols_per_data_symbol(descriptor)
    sets = symbol_set_of_data_symbols(descriptor)
    remaining = part1_length // modulation_order(descriptor)
    counts = [0] * len(sets)
    for j in range(max(sets) + 1):
        members = [n for n, s in enumerate(sets) if s == j]
        if remaining >= per_symbol * len(members):
            for n in members:
                counts[n] = per_symbol
            remaining -= per_symbol * len(members)
            continue

        # The set that completes part 1 shares it out, earlier symbols taking one more
        for position, n in enumerate(members):
            counts[n] = remaining // len(members) + (1 if position < remaining % len(members) else 0)
        break
    return counts


def multiplex(user):
    """Coded bits in transmission order: data symbols in time order, then subcarriers."""
    d = user.descriptor
    if d.format == dsc.FORMAT_2 or not user.part2 or not user.part1:
        return user.part1 + user.part2

    order = modulation_order(d)
    per_symbol = symbols_per_data_symbol(d)
    first = list(user.part1)
    second = list(user.part2)
    bits = []
    for count in part1_symbol_counts(d, len(first)):
        bits += first[:count * order]
        del first[:count * order]
        taken = (per_symbol - count) * order
        bits += second[:taken]
        del second[:taken]
    if first or second:
        raise ValueError("coded bits left over after multiplexing")
    return bits


# SCRAMBLING AND MODULATION
def scramble(descriptor, bits):
    """38.211 clause 6.3.2.5.1 and 6.3.2.6.1, c_init = n_RNTI * 2^15 + n_ID."""
    sequence = gold_bits((descriptor.rnti << 15) + descriptor.data_id, 0, len(bits))
    return [bit ^ c for bit, c in zip(bits, sequence)]


def modulate(descriptor, bits):
    """QPSK or pi/2-BPSK of 38.211 clause 5.1, unit power."""
    scale = 1.0 / np.sqrt(2.0)
    if modulation_order(descriptor) == 2:
        return [scale * complex(1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]) for n in range(len(bits) // 2)]
    rotation = (1.0, 1j)
    return [rotation[n % 2] * scale * complex(1 - 2 * bit, 1 - 2 * bit) for n, bit in enumerate(bits)]


# TRANSFORM PRECODING
def cover(descriptor, block):
    """w_n of 38.211 Tables 6.3.2.6.3-1 and -2 for one block of the spread symbol."""
    spreading = dsc.occ_length(descriptor)
    return (-1j) ** ((4 // spreading) * descriptor.occ_index * block % 4)


def precode(descriptor, symbols):
    """Cover spreading (format 4) and the forward DFT with 1 / sqrt(N) of one data symbol."""
    if descriptor.format == dsc.FORMAT_4:
        spreading = dsc.occ_length(descriptor)
        length = 12 // spreading
        symbols = [cover(descriptor, k // length) * symbols[k % length] for k in range(12)]
    values = np.asarray(symbols, dtype=complex)
    return list(np.fft.fft(values) / np.sqrt(len(values)))


# RESOURCE MAPPING
def transmit(user, references):
    """Transmitted REs of one user, tx[s][k] for allocation symbol s and hop subcarrier k.

    references lists, for every DMRS symbol in the estimator's order, the
    reference values in subcarrier order at unit magnitude 2^14.
    """
    d = user.descriptor
    symbols = modulate(d, scramble(d, multiplex(user)))
    per_symbol = symbols_per_data_symbol(d)
    width = 12 * d.prb_count
    tx = [[0j] * width for _ in range(d.symbol_count)]

    if d.format == dsc.FORMAT_2:
        for s in range(d.symbol_count):
            dmrs = [complex(i, q) / REFERENCE_ONE for i, q in references[s]]
            data = symbols[s * per_symbol:(s + 1) * per_symbol]
            for prb in range(d.prb_count):
                for n, k in enumerate(dsc.FORMAT2_DMRS_SUBCARRIERS):
                    tx[s][12 * prb + k] = dmrs[4 * prb + n]
                for n, k in enumerate(FORMAT2_DATA_SUBCARRIERS):
                    tx[s][12 * prb + k] = data[8 * prb + n]
        return tx

    for j, s in enumerate(dsc.dmrs_symbols(d)):
        tx[s] = [complex(i, q) / REFERENCE_ONE for i, q in references[j]]
    for n, s in enumerate(dsc.data_symbols(d)):
        tx[s] = precode(d, symbols[n * per_symbol:(n + 1) * per_symbol])
    return tx


def hard_bits(llrs):
    """Coded bits that LLRs (positive for bit 0) decide."""
    return [1 if value < 0 else 0 for value in llrs]
