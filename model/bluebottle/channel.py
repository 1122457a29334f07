"""Test channel: per-antenna fading, AWGN and 16-bit quantization, and the RE beats of the front end."""

import numpy as np

from . import descriptor as dsc

ANTENNAS = 4
FULL_SCALE = (1 << 15) - 1


class Channel:
    """Complex gain gains[prb][antenna] of one user, the same for every symbol."""

    def __init__(self, gains):
        self.gains = gains

    @classmethod
    def flat(cls, rng, prb_count):
        antennas = _rayleigh(rng, ANTENNAS)
        return cls([list(antennas) for _ in range(prb_count)])

    @classmethod
    def per_prb(cls, rng, prb_count):
        return cls([list(_rayleigh(rng, ANTENNAS)) for _ in range(prb_count)])


def _rayleigh(rng, count):
    return (rng.normal(size=count) + 1j * rng.normal(size=count)) / np.sqrt(2.0)


def _quantize(value):
    return int(max(-FULL_SCALE - 1, min(FULL_SCALE, round(value))))


def receive(rng, tx, channel, snr_db, amplitude):
    """rx[s][k][a] = (I, Q) at 16 bits for the transmitted REs tx[s][k].

    amplitude is the received RMS of a unit symbol through a unit gain, and
    snr_db the ratio of that power to the noise power of each antenna.
    """
    sigma = amplitude / np.sqrt(2.0) * 10.0 ** (-snr_db / 20.0)
    rx = []
    for row in tx:
        out_row = []
        for k, value in enumerate(row):
            gains = channel.gains[k // 12]
            noise = rng.normal(scale=sigma, size=2 * ANTENNAS)
            antennas = []
            for a in range(ANTENNAS):
                sample = amplitude * gains[a] * value
                antennas.append((_quantize(sample.real + noise[2 * a]), _quantize(sample.imag + noise[2 * a + 1])))
            out_row.append(antennas)
        rx.append(out_row)
    return rx


# FRONT END BEATS
def pack_pair(even, odd):
    """256-bit grid word of two REs, each a list of four (I, Q)."""
    word = 0
    for r, res in enumerate((even, odd)):
        for a, (i, q) in enumerate(res):
            word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (128 * r + 32 * a)
    return word


def tuser(user, symbol, subcarrier):
    return user | (symbol << 7) | (subcarrier << 11)


def user_beats(user, descriptor, rx):
    """{absolute symbol: [(tdata, tuser)]} of one user, pairs in subcarrier order."""
    d = descriptor
    beats = {}
    for s in range(d.symbol_count):
        first = 12 * dsc.prb_first(d, s)
        row = []
        for k in range(0, 12 * d.prb_count, 2):
            row.append((pack_pair(rx[s][k], rx[s][k + 1]), tuser(user, d.start_symbol + s, first + k)))
        beats[d.start_symbol + s] = row
    return beats


def interleave(rng, per_user):
    """Beats of several users as the front end sends them: symbol by symbol, users interleaved in runs."""
    order = []
    for symbol in range(dsc.SLOT_SYMBOLS):
        queues = [list(beats[symbol]) for beats in per_user if symbol in beats]
        while queues:
            pick = int(rng.integers(0, len(queues)))
            run = int(rng.integers(1, 7))
            order += queues[pick][:run]
            del queues[pick][:run]
            if not queues[pick]:
                del queues[pick]
    return order
