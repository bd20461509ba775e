"""Host pulse shape of the QPSK bursts, shared by the transmitter model and the remodulator."""

import math

import numpy as np

SPS = 4
SPAN_SYMBOLS = 4
ROLLOFF = 0.5
BURST_LENGTH = 512
SAMPLE_LIMIT = 2047

# transmit taps have a peak of TAP_SCALE, matched-filter taps a peak of MATCHED_SCALE
TAP_SCALE = 256
MATCHED_SCALE = 32
CENTER = SPAN_SYMBOLS * SPS // 2


def _rrc(t):
    """Root-raised-cosine impulse response at t symbols, unnormalized."""
    beta = ROLLOFF
    if abs(t) < 1e-12:
        return 1.0 - beta + 4.0 * beta / math.pi
    if abs(abs(t) - 1.0 / (4.0 * beta)) < 1e-12:
        return (beta / math.sqrt(2.0)) * ((1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
                                          + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
    numerator = math.sin(math.pi * t * (1.0 - beta)) + 4.0 * beta * t * math.cos(math.pi * t * (1.0 + beta))
    denominator = math.pi * t * (1.0 - (4.0 * beta * t) ** 2)
    return numerator / denominator


def pulse(t):
    """Transmit pulse at t symbols from its centre, 1.0 at t = 0 and 0 beyond SPAN_SYMBOLS / 2."""
    peak = _rrc(0.0)
    values = np.atleast_1d(np.asarray(t, dtype=float))
    out = np.array([_rrc(v) / peak if abs(v) <= SPAN_SYMBOLS / 2 + 1e-12 else 0.0 for v in values])
    if np.ndim(t) == 0:
        return float(out[0])
    return out


def _taps(scale):
    return [int(math.floor(scale * pulse((m - CENTER) / SPS) + 0.5)) for m in range(2 * CENTER + 1)]


RRC_TAPS = _taps(TAP_SCALE)
MATCHED_TAPS = _taps(MATCHED_SCALE)


def saturate(value, bits=12):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def shape(symbols, timing_phase=0, length=BURST_LENGTH):
    """Pulse-shape complex integer symbols into `length` complex integer samples.

    Symbol k is centred on sample 4k + timing_phase. Each rail is
    (sum of symbol rail times RRC_TAPS) / 256 rounded to nearest (halves
    upward) and saturated to 12 bits, so a symbol of value a + jb gives a
    pulse of peak a + jb. Symbols may run past the end of the burst.
    """
    out_i = [0] * length
    out_q = [0] * length
    for k, symbol in enumerate(symbols):
        centre = SPS * k + timing_phase
        for m, tap in enumerate(RRC_TAPS):
            n = centre + m - CENTER
            if 0 <= n < length:
                out_i[n] += int(symbol.real) * tap
                out_q[n] += int(symbol.imag) * tap
    half = TAP_SCALE // 2
    return [complex(saturate((vi + half) // TAP_SCALE), saturate((vq + half) // TAP_SCALE))
            for vi, vq in zip(out_i, out_q)]
