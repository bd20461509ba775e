#!/usr/bin/env python3
"""Lock rate of the model's demodulator over carrier phase and frequency, symbol timing, host level and noise."""

import argparse
import math
import multiprocessing
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cid import block  # noqa: E402
from cid import demod  # noqa: E402
from cid import stimulus  # noqa: E402
from cid import waveform  # noqa: E402

# ranges, timing in samples from the initial timing phase, frequency in cycles a sample
HOST_RANGE = (300.0, 1000.0)
ES_N0_RANGE = (25.0, 42.0)
FREQUENCY_LIMIT = 2e-3
TIMING_LIMIT = 2.0
TIMING_LOCKED = 1.0

# stated rates
INNER_RATE = 0.998
OUTER_RATE = 0.99
CONFIDENCE = 0.95
BANDS = (0.0, 0.5, 1.0, 1.25, 1.5, 1.75, 2.0)

PULSE_ENERGY = float(np.sum(waveform.pulse(np.arange(-waveform.CENTER, waveform.CENTER + 1) / waveform.SPS) ** 2))


def noise_per_rail(host, es_n0):
    """Noise per rail that gives es_n0 for a host of that amplitude."""
    return host * math.sqrt(PULSE_ENERGY / (2.0 * 10.0 ** (es_n0 / 10.0)))


def draw(count, first_seed, es_n0_range, frequency_limit):
    rng = np.random.default_rng(first_seed)
    bursts = []
    for index in range(count):
        bursts.append({
            "seed": first_seed + index,
            "phase": float(rng.uniform(0.0, 360.0)),
            "timing": float(rng.uniform(-TIMING_LIMIT, TIMING_LIMIT)),
            "host": float(rng.uniform(*HOST_RANGE)),
            "es_n0": float(rng.uniform(*es_n0_range)),
            "frequency": float(rng.uniform(-frequency_limit, frequency_limit)),
        })
    return bursts


def settings(position, kp, ki):
    words = block.default_slice_words()
    words[3] = (words[3] & ~0x7F) | position
    words[4] = (ki << 8) | kp
    return words


def run(job):
    burst, words = job
    samples_i, samples_q = stimulus.burst(burst["seed"], words, host_amplitude=burst["host"],
                                          host_phase=burst["phase"], frequency=burst["frequency"],
                                          timing_offset=burst["timing"],
                                          noise=noise_per_rail(burst["host"], burst["es_n0"]))
    result = demod.demodulate(samples_i, samples_q, words[2:8])
    return not result["unlock"]


def binomial_at_most(misses, count, rate):
    """Chance of at most misses failures in count trials that each fail with the given rate."""
    if rate <= 0.0:
        return 1.0
    if rate >= 1.0:
        return 1.0 if misses >= count else 0.0
    total = 0.0
    for m in range(misses + 1):
        log_term = (math.lgamma(count + 1) - math.lgamma(m + 1) - math.lgamma(count - m + 1)
                    + m * math.log(rate) + (count - m) * math.log1p(-rate))
        total += math.exp(log_term)
    return total


def lower_bound(good, count):
    """One-sided Clopper-Pearson bound on the lock rate at CONFIDENCE."""
    if count == 0:
        return 0.0
    misses = count - good
    low, high = 0.0, 1.0
    for _ in range(60):
        middle = (low + high) / 2.0
        if binomial_at_most(misses, count, middle) > 1.0 - CONFIDENCE:
            low = middle
        else:
            high = middle
    return 1.0 - high


def line(name, locked):
    count = len(locked)
    good = sum(locked)
    rate = 100.0 * good / count if count else 0.0
    print("%-30s %6d %6d %8.2f%% %8.2f%%" % (name, count, good, rate, 100.0 * lower_bound(good, count)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--es-n0", type=float, nargs=2, default=ES_N0_RANGE, metavar=("LOW", "HIGH"))
    parser.add_argument("--frequency", type=float, default=FREQUENCY_LIMIT,
                        help="carrier offsets are drawn from -F to +F cycles a sample")
    parser.add_argument("--position", type=int, default=56, help="unique word position P")
    parser.add_argument("--kp", type=int, default=3)
    parser.add_argument("--ki", type=int, default=6)
    arguments = parser.parse_args()

    words = settings(arguments.position, arguments.kp, arguments.ki)
    bursts = draw(arguments.bursts, arguments.seed, arguments.es_n0, arguments.frequency)
    with multiprocessing.Pool(arguments.jobs) as pool:
        locked = pool.map(run, [(burst, words) for burst in bursts], chunksize=16)

    print("phase 0 to 360 degrees, frequency -%g to +%g cycles a sample, timing -%.1f to +%.1f samples, "
          "host %d to %d, Es/N0 %g to %g dB" % (arguments.frequency, arguments.frequency, TIMING_LIMIT,
                                                TIMING_LIMIT, HOST_RANGE[0], HOST_RANGE[1],
                                                arguments.es_n0[0], arguments.es_n0[1]))
    print("P %d, Kp %d, Ki %d, %d bursts from seed %d" % (arguments.position, arguments.kp, arguments.ki,
                                                          arguments.bursts, arguments.seed))
    print("%-30s %6s %6s %9s %9s" % ("bursts", "drawn", "locked", "rate", "bound"))

    # groups
    def pick(test):
        return [locked[index] for index, burst in enumerate(bursts) if test(burst)]

    inner = pick(lambda burst: abs(burst["timing"]) <= TIMING_LOCKED)
    outer = pick(lambda burst: abs(burst["timing"]) > TIMING_LOCKED)
    line("all", locked)
    line("timing within %.1f" % TIMING_LOCKED, inner)
    line("timing %.1f to %.1f" % (TIMING_LOCKED, TIMING_LIMIT), outer)
    for low, high in zip(BANDS[:-1], BANDS[1:]):
        line("  timing %.2f to %.2f" % (low, high), pick(lambda burst: low < abs(burst["timing"]) <= high))
    line("phase within 5 of 45 (mod 90)", pick(lambda burst: abs(burst["phase"] % 90.0 - 45.0) <= 5.0))

    for index, burst in enumerate(bursts):
        if not locked[index]:
            print("%s seed %d phase %.2f frequency %+.2e timing %+.2f host %.0f Es/N0 %.1f" % (
                "MISS" if abs(burst["timing"]) <= TIMING_LOCKED else "lost", burst["seed"], burst["phase"],
                burst["frequency"], burst["timing"], burst["host"], burst["es_n0"]))

    # A group with no bursts cannot show its rate, so it fails.
    inner_rate = sum(inner) / len(inner) if inner else 0.0
    outer_rate = sum(outer) / len(outer) if outer else 0.0
    failed = inner_rate < INNER_RATE or outer_rate < OUTER_RATE
    print("acquisition: %.2f%% locked within %.1f samples (at least %.1f%%), %.2f%% from %.1f to %.1f "
          "(at least %.0f%%): %s" % (100.0 * inner_rate, TIMING_LOCKED, 100.0 * INNER_RATE, 100.0 * outer_rate,
                                     TIMING_LOCKED, TIMING_LIMIT, 100.0 * OUTER_RATE,
                                     "FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
