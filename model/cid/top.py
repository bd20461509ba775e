"""Top arithmetic: derotation, partial sums, power, logarithm, noise floor, peaks and report words."""

CODE_PHASES = 256
PSUM_BITS = 32
POWER_BITS = 64
ESTIMATE_SHIFT = 11
LOG_FRACTION_BITS = 8
RATIO_LIMIT = 8191
QUEUE_DEPTH = 256


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return to_signed(value, PSUM_BITS)


def derotate(sum_i, sum_q, cos, sin):
    """Lane sum times the conjugate of the estimate, Q1.11, arithmetic shifts."""
    rotated_i = (sum_i * cos + sum_q * sin) >> ESTIMATE_SHIFT
    rotated_q = (sum_q * cos - sum_i * sin) >> ESTIMATE_SHIFT
    return rotated_i, rotated_q


def accumulate(old, rotated, first):
    """New partial sum (I, Q): the first burst of an integration writes, later ones add."""
    if first:
        base_i, base_q = 0, 0
    else:
        base_i, base_q = old
    return wrap32(base_i + rotated[0]), wrap32(base_q + rotated[1])


def power(total_i, total_q):
    return (total_i * total_i + total_q * total_q) & ((1 << POWER_BITS) - 1)


def log2_approx(value):
    """256 * j + f, j the leading one's position and f the eight bits below it."""
    if value <= 0:
        return 0
    position = value.bit_length() - 1
    if position >= LOG_FRACTION_BITS:
        fraction = (value >> (position - LOG_FRACTION_BITS)) & 0xFF
    else:
        fraction = (value << (LOG_FRACTION_BITS - position)) & 0xFF
    return (position << LOG_FRACTION_BITS) | fraction


def peak(powers):
    """Largest power and its phase, the lowest phase on a tie."""
    best_phase = 0
    best = powers[0]
    for phase, value in enumerate(powers):
        if value > best:
            best = value
            best_phase = phase
    return best_phase, best


def noise_sum(powers):
    return sum(value >> 8 for value in powers) & ((1 << POWER_BITS) - 1)


def floor_update(floor, noise):
    return floor + ((noise - floor) >> 2)


def report_word(carrier, phase, ratio, dump_count):
    return ((carrier & 0x7) << 29) | ((phase & 0xFF) << 21) | ((ratio & 0x1FFF) << 8) | (dump_count & 0xFF)


class CarrierFloor:
    """Noise floor, formed state and dump count of one carrier."""

    def __init__(self):
        self.floor = 0
        self.formed = False
        self.dump_count = 0


def commit(state, carrier, powers, bad, fresh, threshold):
    """Commit one dump: returns (report word or None, a record for debugging).

    fresh marks the first dump of an integration that followed a restart:
    the floor is discarded before it and the dump count starts again at 0.
    """
    if fresh:
        state.formed = False
        state.dump_count = 0
    phase, peak_power = peak(powers)
    peak_log = log2_approx(peak_power)
    noise = log2_approx(noise_sum(powers))
    formed_before = state.formed
    difference = peak_log - state.floor
    word = None
    if formed_before and difference >= threshold:
        ratio = min(difference, RATIO_LIMIT)
        word = report_word(carrier, phase, ratio, state.dump_count)
    record = {
        "carrier": carrier,
        "phase": phase,
        "peak_power": peak_power,
        "peak_log": peak_log,
        "noise": noise,
        "floor_before": state.floor,
        "formed_before": formed_before,
        "bad": bad,
        "dump_count": state.dump_count,
        "report": word,
    }
    if not bad:
        state.floor = floor_update(state.floor, noise) if formed_before else noise
        state.formed = True
    state.dump_count = (state.dump_count + 1) & 0xFF
    return word, record
