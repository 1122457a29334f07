"""Soft-buffer ring words and the LLR AXI4-Stream beats that drain them."""

RING_WORDS = 2048
LLRS_PER_WORD = 6
CODE_DATA = 0b001
CODE_HEADER = 0b111


def header_word(user, tag, count):
    return (CODE_HEADER << 36) | (count << 9) | (tag << 7) | user


def pack_llrs(llrs):
    value = 0
    for index, llr in enumerate(llrs):
        value |= (llr & 0x3F) << (6 * index)
    return value


def data_words(llrs):
    return [(CODE_DATA << 36) | pack_llrs(llrs[start:start + LLRS_PER_WORD])
            for start in range(0, len(llrs), LLRS_PER_WORD)]


def field_words(user, tag, llrs):
    """Header and data words of one field, empty for a field with no LLRs."""
    if not llrs:
        return []
    return [header_word(user, tag, len(llrs))] + data_words(llrs)


def ring_words(fields):
    """Words in ring order for a list of (user, tag, LLRs)."""
    words = []
    for user, tag, llrs in fields:
        words += field_words(user, tag, llrs)
    return words


def beats(fields):
    """(tdata, tuser, tlast) of every beat for a list of (user, tag, LLRs)."""
    result = []
    for user, tag, llrs in fields:
        for start in range(0, len(llrs), LLRS_PER_WORD):
            chunk = llrs[start:start + LLRS_PER_WORD]
            last = start + LLRS_PER_WORD >= len(llrs)
            tuser = (len(chunk) << 9) | (tag << 7) | user
            result.append((pack_llrs(chunk), tuser, int(last)))
    return result


def unpack_beats(beat_list):
    """Inverse of beats: (user, tag, LLRs) of every field."""
    fields = []
    current = None
    for tdata, tuser, tlast in beat_list:
        user = tuser & 0x7F
        tag = (tuser >> 7) & 0x3
        count = (tuser >> 9) & 0x7
        if current is None:
            current = (user, tag, [])
        for index in range(count):
            value = (tdata >> (6 * index)) & 0x3F
            current[2].append(value - 64 if value & 0x20 else value)
        if tlast:
            fields.append(current)
            current = None
    return fields
