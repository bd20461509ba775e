"""QPSK host bursts with a unique word and carrier IDs under them, as test signals for the detector."""

import math

import numpy as np

from cid import codegen
from cid import waveform

BURST_LENGTH = 512
SAMPLES_PER_SYMBOL = 4
SAMPLE_LIMIT = 2047


def unique_word_symbols(pattern):
    """The 16 unique-word symbols of settings word 2 as complex values of magnitude sqrt(2)."""
    symbols = []
    for k in range(16):
        i_negative = (pattern >> (2 * k)) & 1
        q_negative = (pattern >> (2 * k + 1)) & 1
        symbols.append(complex(1 - 2 * i_negative, 1 - 2 * q_negative))
    return symbols


def host_symbols(rng, count, pattern, position):
    """Random QPSK symbols with the unique word placed at symbol index position."""
    values = rng.integers(0, 2, size=(count, 2))
    symbols = [complex(1 - 2 * int(i), 1 - 2 * int(q)) for i, q in values]
    for k, symbol in enumerate(unique_word_symbols(pattern)):
        if position + k < count:
            symbols[position + k] = symbol
    return np.array(symbols, dtype=complex)


def shaped(symbols, length, timing_offset, drift=0.0):
    """Pulse-shaped host at 4 samples a symbol, delayed by timing_offset samples.

    drift stretches the symbol period by that fraction, so that symbol k is centred on
    sample 4k(1 + drift) + timing_offset.
    """
    times = np.arange(length, dtype=float) - timing_offset
    signal = np.zeros(length, dtype=complex)
    span = waveform.SPAN_SYMBOLS * SAMPLES_PER_SYMBOL / 2
    period = SAMPLES_PER_SYMBOL * (1.0 + drift)
    for k, symbol in enumerate(symbols):
        offsets = times - k * period
        near = np.abs(offsets) <= span
        if np.any(near):
            signal[near] += symbol * waveform.pulse(offsets[near] / SAMPLES_PER_SYMBOL)
    return signal


def carrier_id(word0, word1, code_phase, length):
    """Chips of the carrier ID at a code phase: sample n carries chip c[n + code_phase], as +1 or -1."""
    signs = codegen.signs(word0, word1, length + code_phase)
    return signs[code_phase:code_phase + length].astype(float)


def quantize(values):
    return np.clip(np.rint(values), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)


def burst(seed, words, host_amplitude=600.0, host_phase=0.0, frequency=0.0, timing_offset=0.0,
          terminals=(), noise=6.0, length=BURST_LENGTH, host=True, drift=0.0):
    """One burst as (i, q) lists of 12-bit integers.

    words are the slice settings words 0 to 3 that the burst is sent for
    (code set, unique word and its position). host_phase is the carrier phase
    in degrees, frequency a carrier offset in cycles a sample, timing_offset
    the symbol timing in samples and drift the symbol clock's offset as a fraction
    of its period. terminals lists (code phase, amplitude)
    pairs of carrier IDs under the host, each on the host's carrier.
    """
    rng = np.random.default_rng(seed)
    symbol_count = -(-length // SAMPLES_PER_SYMBOL) + 4
    position = words[3] & 0x7F
    signal = np.zeros(length, dtype=complex)
    if host:
        symbols = host_symbols(rng, symbol_count, words[2], position)
        signal += host_amplitude / math.sqrt(2.0) * shaped(symbols, length, timing_offset, drift)
    for code_phase, amplitude in terminals:
        signal += amplitude * carrier_id(words[0], words[1], code_phase, length)
    rotation = np.exp(1j * (math.radians(host_phase) + 2.0 * math.pi * frequency * np.arange(length)))
    signal *= rotation
    signal += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return [int(v) for v in quantize(signal.real)], [int(v) for v in quantize(signal.imag)]


def noise_burst(seed, noise=6.0, length=BURST_LENGTH):
    """Noise alone, with no host: the demodulator finds no unique word."""
    rng = np.random.default_rng(seed)
    values = noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return [int(v) for v in quantize(values.real)], [int(v) for v in quantize(values.imag)]
