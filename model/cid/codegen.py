"""Gold code generator of a slice: two 9-bit Fibonacci LFSRs and their chips."""

import numpy as np

STATE_BITS = 9
STATE_MASK = (1 << STATE_BITS) - 1

DEFAULT_WORD0 = 0x0059_0011
DEFAULT_WORD1 = 0x01FF_0001


def code_set(word0, word1):
    """Taps and seeds of generators A and B from settings words 0 and 1."""
    return {
        "taps_a": word0 & STATE_MASK,
        "taps_b": (word0 >> 16) & STATE_MASK,
        "seed_a": word1 & STATE_MASK,
        "seed_b": (word1 >> 16) & STATE_MASK,
    }


def lfsr_step(state, taps):
    """One step: the parity of the tapped bits enters at bit 8."""
    feedback = bin(state & taps).count("1") & 1
    return (feedback << (STATE_BITS - 1)) | (state >> 1)


def lfsr_outputs(seed, taps, count):
    """Output bit s[0] after 0, 1, ... count-1 steps from the seed."""
    bits = np.zeros(count, dtype=np.int64)
    state = seed & STATE_MASK
    for k in range(count):
        bits[k] = state & 1
        state = lfsr_step(state, taps)
    return bits


def chips(word0, word1, count):
    """Chips c[0..count-1] (0 stands for +1, 1 for -1)."""
    code = code_set(word0, word1)
    a = lfsr_outputs(code["seed_a"], code["taps_a"], count)
    b = lfsr_outputs(code["seed_b"], code["taps_b"], count)
    return a ^ b


def signs(word0, word1, count):
    """Chips as +1 and -1."""
    return 1 - 2 * chips(word0, word1, count)
