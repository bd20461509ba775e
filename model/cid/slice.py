"""One burst through a slice: demodulation, lane sums per pass and the beats that carry them."""

import numpy as np

from cid import codegen
from cid import demod

BURST_LENGTH = 512
CODE_PHASES = 256
SUM_BITS = 22
ESTIMATE_BITS = 12


def passes(lanes):
    """Passes per burst, ceil(256 / L)."""
    return -(-CODE_PHASES // lanes)


def valid_lanes(lanes, pass_index):
    """Lanes of a pass whose code phase is below 256."""
    return min(lanes, CODE_PHASES - pass_index * lanes)


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def header_beat(pass_index, last, tag, dump, bad, cos, sin):
    """Header of a pass. Bit 33 carries bit 4 of the pass index, which only L < 16 needs."""
    word = (pass_index & 0xF) << 40
    word |= int(bool(last)) << 39
    word |= (tag & 0x7) << 36
    word |= int(bool(dump)) << 35
    word |= int(bool(bad)) << 34
    word |= ((pass_index >> 4) & 1) << 33
    word |= to_unsigned(cos, ESTIMATE_BITS) << 12
    word |= to_unsigned(sin, ESTIMATE_BITS)
    return word


def sum_beat(sum_i, sum_q):
    return (to_unsigned(sum_i, SUM_BITS) << SUM_BITS) | to_unsigned(sum_q, SUM_BITS)


def lane_sums(residual_i, residual_q, word0, word1, phases):
    """S[p] = sum over n of r[n] * (1 - 2 c[n + p]) for p = 0 .. phases-1."""
    code = codegen.signs(word0, word1, BURST_LENGTH + phases)
    index = np.arange(phases)[:, None] + np.arange(BURST_LENGTH)[None, :]
    window = code[index]
    sums_i = window @ np.asarray(residual_i, dtype=np.int64)
    sums_q = window @ np.asarray(residual_q, dtype=np.int64)
    return sums_i, sums_q


def run_burst(samples_i, samples_q, words, tag, dump, lanes):
    """Everything a slice sends for one burst of len(samples_i) beats.

    words holds the eight settings words latched with the first beat.
    Returns the flags, the estimate, the pass list (header, sums) and the
    beats in the order in which the slice sends them.
    """
    beats = len(samples_i)
    malformed = beats != BURST_LENGTH
    stored_i = np.asarray(samples_i[:BURST_LENGTH], dtype=np.int64)
    stored_q = np.asarray(samples_q[:BURST_LENGTH], dtype=np.int64)
    result = demod.demodulate(stored_i, stored_q, list(words[2:8]))
    unlock = bool(result["unlock"])
    bad = malformed or unlock

    pass_count = passes(lanes)
    if bad:
        sums_i = np.zeros(pass_count * lanes, dtype=np.int64)
        sums_q = np.zeros(pass_count * lanes, dtype=np.int64)
    else:
        residual_i = stored_i - np.asarray(result["replica_i"], dtype=np.int64)
        residual_q = stored_q - np.asarray(result["replica_q"], dtype=np.int64)
        sums_i, sums_q = lane_sums(residual_i, residual_q, words[0], words[1], CODE_PHASES)

    pass_list = []
    stream = []
    for pass_index in range(pass_count):
        last = pass_index == pass_count - 1
        header = header_beat(pass_index, last, tag, dump, bad, result["cos"], result["sin"])
        first_phase = pass_index * lanes
        count = valid_lanes(lanes, pass_index)
        sums = [sum_beat(sums_i[first_phase + lane], sums_q[first_phase + lane]) for lane in range(count)]
        pass_list.append((header, sums))
        stream.append((1, header))
        stream.extend((0, beat) for beat in sums)

    return {
        "malformed": malformed,
        "unlock": unlock,
        "bad": bad,
        "cos": int(result["cos"]),
        "sin": int(result["sin"]),
        "passes": pass_list,
        "beats": stream,
    }
