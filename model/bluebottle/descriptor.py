"""User descriptor words, their range check and the quantities derived from them."""

from dataclasses import dataclass, fields

# SIZES
USERS = 128
GRID_PAIRS = 1024
SLOT_SYMBOLS = 14
MAX_PRB = 275

# FORMAT CODES
FORMAT_2 = 0
FORMAT_3 = 1
FORMAT_4 = 2

# GROUP HOPPING CODES
HOPPING_NEITHER = 0
HOPPING_GROUP = 1
HOPPING_SEQUENCE = 2

FORMAT3_PRB_COUNTS = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16)
FORMAT2_DMRS_SUBCARRIERS = (1, 4, 7, 10)

ACCEPTED_BIT = 63

# WORD 0 LAYOUT
# name: (low bit, width)
WORD0_FIELDS = {
    "format": (0, 2),
    "start_prb": (2, 9),
    "prb_count": (11, 5),
    "start_symbol": (16, 4),
    "symbol_count": (20, 4),
    "hopping": (24, 1),
    "second_hop_prb": (25, 9),
    "additional_dmrs": (34, 1),
    "pi2bpsk": (35, 1),
    "occ_length_4": (36, 1),
    "occ_index": (37, 2),
    "grid_base": (39, 10),
    "group_hopping": (49, 2),
    "spare0": (51, 12),
    "accepted": (63, 1),
}

# WORD 1 LAYOUT
WORD1_FIELDS = {
    "rnti": (0, 16),
    "data_id": (16, 10),
    "dmrs_id": (26, 16),
    "part1_bits": (42, 13),
    "part1_is_harq": (55, 1),
    "spare1": (56, 8),
}

# DMRS SYMBOLS OF FORMATS 3 AND 4
# symbol count: (no additional DMRS, additional DMRS), positions from the
# allocation's first symbol, 38.211 Table 6.4.1.3.3.2-1
_DMRS_TABLE = {
    5: ((0, 3), (0, 3)),
    6: ((1, 4), (1, 4)),
    7: ((1, 4), (1, 4)),
    8: ((1, 5), (1, 5)),
    9: ((1, 6), (1, 6)),
    10: ((2, 7), (1, 3, 6, 8)),
    11: ((2, 7), (1, 3, 6, 9)),
    12: ((2, 8), (1, 4, 7, 10)),
    13: ((2, 9), (1, 4, 7, 11)),
    14: ((3, 10), (1, 5, 8, 12)),
}


def _get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass
class Descriptor:
    format: int = FORMAT_2
    start_prb: int = 0
    prb_count: int = 1
    start_symbol: int = 0
    symbol_count: int = 1
    hopping: int = 0
    second_hop_prb: int = 0
    additional_dmrs: int = 0
    pi2bpsk: int = 0
    occ_length_4: int = 0
    occ_index: int = 0
    grid_base: int = 0
    group_hopping: int = HOPPING_NEITHER
    spare0: int = 0
    accepted: int = 0
    rnti: int = 0
    data_id: int = 0
    dmrs_id: int = 0
    part1_bits: int = 0
    part1_is_harq: int = 0
    spare1: int = 0

    def word0(self):
        return _pack(self, WORD0_FIELDS)

    def word1(self):
        return _pack(self, WORD1_FIELDS)

    def words(self):
        return self.word0(), self.word1()

    def committed(self):
        """The descriptor as the SRAM holds it, with the range check in bit 63."""
        result = Descriptor(**{f.name: getattr(self, f.name) for f in fields(self)})
        result.accepted = int(range_check(self))
        return result


def _pack(descriptor, layout):
    word = 0
    for name, (low, width) in layout.items():
        value = int(getattr(descriptor, name))
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


def decode(word0, word1=0):
    values = {}
    for name, (low, width) in WORD0_FIELDS.items():
        values[name] = _get(word0, low, width)
    for name, (low, width) in WORD1_FIELDS.items():
        values[name] = _get(word1, low, width)
    return Descriptor(**values)


def commit_word0(word0):
    """Word 0 as written to the SRAM: bit 63 replaced by the range check."""
    accepted = range_check(decode(word0))
    return (word0 & ~(1 << ACCEPTED_BIT)) | (int(accepted) << ACCEPTED_BIT)


def occ_length(descriptor):
    return 4 if descriptor.occ_length_4 else 2


def region_pairs(descriptor):
    return 6 * descriptor.prb_count * descriptor.symbol_count


# RANGE CHECK
def range_check(descriptor):
    d = descriptor
    if d.format not in (FORMAT_2, FORMAT_3, FORMAT_4):
        return False
    if d.group_hopping == 3:
        return False

    if d.format == FORMAT_2:
        if not 1 <= d.prb_count <= 16:
            return False
        if d.symbol_count not in (1, 2):
            return False
        if d.hopping and d.symbol_count != 2:
            return False
    elif d.format == FORMAT_3:
        if d.prb_count not in FORMAT3_PRB_COUNTS:
            return False
        if not 4 <= d.symbol_count <= SLOT_SYMBOLS:
            return False
    else:
        if d.prb_count != 1:
            return False
        if not 4 <= d.symbol_count <= SLOT_SYMBOLS:
            return False
        if d.occ_index >= occ_length(d):
            return False

    if d.start_symbol + d.symbol_count > SLOT_SYMBOLS:
        return False
    if d.start_prb + d.prb_count > MAX_PRB:
        return False
    if d.hopping and d.second_hop_prb + d.prb_count > MAX_PRB:
        return False
    if d.grid_base + region_pairs(d) > GRID_PAIRS:
        return False
    return True


# SYMBOLS AND HOPS
def first_hop_symbols(descriptor):
    if descriptor.hopping:
        return descriptor.symbol_count // 2
    return descriptor.symbol_count


def hop_of_symbol(descriptor, symbol):
    """Hop (0 or 1) of a symbol counted from start_symbol."""
    return 0 if symbol < first_hop_symbols(descriptor) else 1


def prb_first(descriptor, symbol):
    if hop_of_symbol(descriptor, symbol):
        return descriptor.second_hop_prb
    return descriptor.start_prb


def dmrs_symbols(descriptor):
    """Whole DMRS symbols from start_symbol; format 2 has none."""
    d = descriptor
    if d.format == FORMAT_2:
        return ()
    if d.symbol_count == 4:
        return (0, 2) if d.hopping else (1,)
    return _DMRS_TABLE[d.symbol_count][1 if d.additional_dmrs else 0]


def data_symbols(descriptor):
    dmrs = dmrs_symbols(descriptor)
    return tuple(s for s in range(descriptor.symbol_count) if s not in dmrs)


def bits_per_data_symbol(descriptor):
    d = descriptor
    bits_per_re = 1 if d.pi2bpsk and d.format != FORMAT_2 else 2
    if d.format == FORMAT_2:
        return 16 * d.prb_count
    if d.format == FORMAT_3:
        return 12 * bits_per_re * d.prb_count
    return 12 * bits_per_re // occ_length(d)


def total_coded_bits(descriptor):
    """E_tot of the user."""
    return bits_per_data_symbol(descriptor) * len(data_symbols(descriptor))


def sequencer_accepts(descriptor):
    """The sequencer's test on a committed descriptor."""
    if not descriptor.accepted:
        return False
    return descriptor.part1_bits <= total_coded_bits(descriptor)


# GRID ADDRESS
def pair_address(descriptor, symbol, subcarrier):
    """Grid pair of an absolute symbol and even subcarrier, or None outside the region."""
    d = descriptor
    relative = symbol - d.start_symbol
    if relative < 0 or relative >= d.symbol_count:
        return None
    if subcarrier % 2:
        return None
    offset = subcarrier - 12 * prb_first(d, relative)
    if offset < 0 or offset >= 12 * d.prb_count:
        return None
    return d.grid_base + relative * 6 * d.prb_count + offset // 2


def region_layout(descriptor):
    """(symbol from start_symbol, subcarrier within the allocation) of every pair, in address order."""
    d = descriptor
    return [(s, 2 * k) for s in range(d.symbol_count) for k in range(6 * d.prb_count)]
