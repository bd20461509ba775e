"""Bit-exact model of the slice demodulator (cid_demod): loops per symbol, replica per sample."""

import math

from cid import waveform

BURST_LENGTH = 512
SPS = waveform.SPS
HALF_SPAN = waveform.CENTER           # D, samples from a pulse centre to its last tap
UNIQUE_WORD_LENGTH = 16

PHASE_BITS = 20
PHASE_MASK = (1 << PHASE_BITS) - 1
TABLE_BITS = 9
ESTIMATE_ONE = 2047

MATCHED_SHIFT = 6
AMPLITUDE_GAIN = 672                  # replica gain is amplitude * 672 / 1024
AMPLITUDE_GAIN_SHIFT = 10
REPLICA_SHIFT = 9
TIMING_MIN = -8
TIMING_MAX = 7
TIMING_HOLD = 3
SLOTS = 5
LOOP_START = 16                       # symbols before the integrator and the timing loop start
WORD_SHIFTS = (0, -1, 1)              # unique word searched at P, P-1 and P+1, in order of preference
AMPLITUDE_START = 3                   # symbols 0 to 2 have part of their window before the burst

DEFAULT_WORDS = [
    0x1ACFFC1D,                       # word 2: unique word
    (14 << 16) | (0 << 8) | 56,       # word 3: minimum 14, timing phase 0, position 56
    (6 << 8) | 3,                     # word 4: integral shift 6, proportional shift 3
    600,                              # word 5: timing threshold
    3,                                # word 6: amplitude average shift
    0,                                # word 7: not used
]


def default_settings():
    """Reset values of slice settings words 2 to 7."""
    return list(DEFAULT_WORDS)


def decode(words):
    words = [int(w) & 0xFFFFFFFF for w in words]
    return {
        "pattern": words[0],
        "position": words[1] & 0x7F,
        "timing_phase": (words[1] >> 8) & 0x3,
        "minimum": (words[1] >> 16) & 0x1F,
        "proportional_shift": words[2] & 0xF,
        "integral_shift": (words[2] >> 8) & 0xF,
        "timing_threshold": words[3] & 0xFFFF,
        "amplitude_shift": words[4] & 0xF,
    }


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=12):
    return waveform.saturate(value, bits)


def quarter_table():
    """round(2047 cos(2 pi j / 512)) for j = 0 .. 128."""
    quarter = 1 << (TABLE_BITS - 2)
    return [int(math.floor(ESTIMATE_ONE * math.cos(2.0 * math.pi * j / (1 << TABLE_BITS)) + 0.5))
            for j in range(quarter + 1)]


QUARTER = quarter_table()


def cosine(index):
    """Cosine of table index 0 .. 511 by quarter-wave folding."""
    quarter = 1 << (TABLE_BITS - 2)
    part = (index >> (TABLE_BITS - 2)) & 3
    j = index & (quarter - 1)
    if part == 0:
        return QUARTER[j]
    if part == 1:
        return -QUARTER[quarter - j]
    if part == 2:
        return -QUARTER[j]
    return QUARTER[quarter - j]


def sine(index):
    return cosine((index - (1 << (TABLE_BITS - 2))) & ((1 << TABLE_BITS) - 1))


def sign(value):
    return -1 if value < 0 else 1


def rotate_quadrant(cos_value, sin_value, rotation):
    """(cos + j sin) times j to the power rotation."""
    for _ in range(rotation & 3):
        cos_value, sin_value = -sin_value, cos_value
    return cos_value, sin_value


def pattern_symbol(pattern, k):
    """Signs (I, Q) of unique-word symbol k."""
    i_negative = (pattern >> (2 * k)) & 1
    q_negative = (pattern >> (2 * k + 1)) & 1
    return (-1 if i_negative else 1, -1 if q_negative else 1)


def matched_filter(samples_i, samples_q, index):
    """Matched-filter output at sample index, shifted and saturated to 12 bits."""
    total_i = 0
    total_q = 0
    for m, tap in enumerate(waveform.MATCHED_TAPS):
        n = index - m
        if 0 <= n < len(samples_i):
            total_i += tap * samples_i[n]
            total_q += tap * samples_q[n]
    return saturate(total_i >> MATCHED_SHIFT), saturate(total_q >> MATCHED_SHIFT)


def replica_sample(n, symbols, gain_c, gain_s):
    """One replica sample from the decided symbols (strobe index, sign I, sign Q)."""
    sum_i = 0
    sum_q = 0
    for strobe, sign_i, sign_q in symbols:
        offset = n - strobe + 2 * HALF_SPAN
        if 0 <= offset <= 2 * HALF_SPAN:
            tap = waveform.RRC_TAPS[offset]
            sum_i += sign_i * tap
            sum_q += sign_q * tap
    half = 1 << (REPLICA_SHIFT - 1)
    value_i = saturate((gain_c * sum_i - gain_s * sum_q + half) >> REPLICA_SHIFT)
    value_q = saturate((gain_s * sum_i + gain_c * sum_q + half) >> REPLICA_SHIFT)
    return value_i, value_q


def demodulate(samples_i, samples_q, words):
    """Demodulate one burst: replica, quadrant-corrected estimate and unlock."""
    cfg = decode(words)
    x_i = [int(v) for v in list(samples_i)[:BURST_LENGTH]]
    x_q = [int(v) for v in list(samples_q)[:BURST_LENGTH]]

    # loop state
    theta = 0
    steps = [0, 0]
    frequency = 0
    amplitude = 0
    gain = 0
    timing_sum = 0
    hold = LOOP_START
    tau = cfg["timing_phase"]
    pending = None
    strobe = cfg["timing_phase"] + HALF_SPAN
    previous = None
    matches = {shift: [0, 0, 0, 0] for shift in WORD_SHIFTS}
    estimate_symbol = cfg["position"] + UNIQUE_WORD_LENGTH // 2
    estimate = (ESTIMATE_ONE, 0)

    decided = []
    replica_i = []
    replica_q = []
    trace = []
    limit_before = 0
    k = 0
    while True:
        # rotator input and NCO
        theta = (theta + steps[k & 1]) & PHASE_MASK
        table_index = theta >> (PHASE_BITS - TABLE_BITS)
        cos_value = cosine(table_index)
        sin_value = sine(table_index)
        y_i, y_q = matched_filter(x_i, x_q, strobe)

        # next strobe
        delta = 0
        if pending is not None and pending[1] == k + 1:
            delta = pending[0]
            pending = None
        next_strobe = strobe + SPS + delta
        last = next_strobe - 2 * HALF_SPAN >= BURST_LENGTH

        # rotator, gain and slicer
        z_i = (y_i * cos_value + y_q * sin_value) >> 11
        z_q = (y_q * cos_value - y_i * sin_value) >> 11
        gain_c = (gain * cos_value) >> 11
        gain_s = (gain * sin_value) >> 11
        sign_i = sign(z_i)
        sign_q = sign(z_q)

        # detectors, frozen once the strobe's window runs past the burst
        inside = strobe < BURST_LENGTH
        phase_error = sign_i * z_q - sign_q * z_i if inside else 0
        timing_error = 0
        if previous is not None:
            p_z_i, p_z_q, p_sign_i, p_sign_q = previous
            timing_error = p_sign_i * z_i + p_sign_q * z_q - sign_i * p_z_i - sign_q * p_z_q
        magnitude = abs(z_i) + abs(z_q)
        previous = (z_i, z_q, sign_i, sign_q)

        # amplitude and replica gain
        if k < AMPLITUDE_START:
            amplitude = magnitude
        elif inside:
            amplitude = amplitude + ((magnitude - amplitude) >> cfg["amplitude_shift"])
        symbol_gain = gain
        gain = min(ESTIMATE_ONE, (amplitude * AMPLITUDE_GAIN) >> AMPLITUDE_GAIN_SHIFT)

        # carrier loop filter
        if k >= LOOP_START:
            frequency = wrap(frequency + ((phase_error << 8) >> cfg["integral_shift"]), PHASE_BITS)
        # The head start updates on even symbols only, because with the step two symbols late a loop
        # that starts near 45 degrees can settle into an oscillation across the decision boundary.
        if k >= LOOP_START or k % 2 == 0:
            steps[k & 1] = wrap(frequency + ((phase_error << 8) >> cfg["proportional_shift"]), PHASE_BITS)

        # timing loop
        step_taken = 0
        if hold > 0:
            hold -= 1
        elif inside:
            timing_sum = wrap(timing_sum + timing_error, 20)
            direction = 0
            if timing_sum >= cfg["timing_threshold"]:
                direction = 1
            elif timing_sum <= -cfg["timing_threshold"]:
                direction = -1
            if direction != 0 and TIMING_MIN <= tau + direction <= TIMING_MAX:
                tau += direction
                pending = (direction, k + 3)
                timing_sum = 0
                hold = TIMING_HOLD
                step_taken = direction

        # unique word
        for shift in WORD_SHIFTS:
            position = k - cfg["position"] - shift
            if 0 <= position < UNIQUE_WORD_LENGTH:
                want_i, want_q = pattern_symbol(cfg["pattern"], position)
                rotated_i, rotated_q = want_i, want_q
                for rotation in range(4):
                    if (sign_i, sign_q) == (rotated_i, rotated_q):
                        matches[shift][rotation] += 1
                    rotated_i, rotated_q = -rotated_q, rotated_i
        if k == estimate_symbol:
            estimate = (cos_value, sin_value)

        # replica samples released by this symbol
        # The hardware keeps only the newest SLOTS symbols, so check that no older one reaches a sample.
        decided.append((strobe, sign_i, sign_q))
        limit = BURST_LENGTH if last else max(0, next_strobe - 2 * HALF_SPAN)
        for n in range(limit_before, limit):
            window = decided[-SLOTS:]
            for old in decided[:-SLOTS]:
                assert n > old[0], "symbol outside the slots"
            value_i, value_q = replica_sample(n, window, gain_c, gain_s)
            replica_i.append(value_i)
            replica_q.append(value_q)
        limit_before = limit

        trace.append({
            "strobe": strobe, "theta": theta, "y": (y_i, y_q), "z": (z_i, z_q),
            "phase_error": phase_error, "timing_error": timing_error, "amplitude": amplitude,
            "gain": symbol_gain, "tau": tau, "step": step_taken,
        })
        if last:
            break
        strobe = next_strobe
        k += 1

    # first maximum in the order of WORD_SHIFTS, then of rotation
    best_shift = WORD_SHIFTS[0]
    best = 0
    for shift in WORD_SHIFTS:
        for rotation in range(4):
            if matches[shift][rotation] > matches[best_shift][best]:
                best_shift = shift
                best = rotation
    cos_out, sin_out = rotate_quadrant(estimate[0], estimate[1], best)
    return {
        "replica_i": replica_i,
        "replica_q": replica_q,
        "cos": cos_out,
        "sin": sin_out,
        "unlock": matches[best_shift][best] < cfg["minimum"],
        "matches": matches,
        "rotation": best,
        "word_shift": best_shift,
        "symbols": len(decided),
        "trace": trace,
    }
