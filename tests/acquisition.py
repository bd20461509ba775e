#!/usr/bin/env python3
"""Lock rate of the model's demodulator over carrier phase, symbol timing, host level and noise."""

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

# ranges, timing in samples from the initial timing phase, Es/N0 in dB
HOST_RANGE = (300.0, 1000.0)
ES_N0_RANGE = (25.0, 42.0)
TIMING_LIMIT = 2.0
TIMING_LOCKED = 1.0
OUTER_RATE = 0.99

PULSE_ENERGY = float(np.sum(waveform.pulse(np.arange(-waveform.CENTER, waveform.CENTER + 1) / waveform.SPS) ** 2))


def noise_per_rail(host, es_n0):
    """Noise per rail that gives es_n0 for a host of that amplitude."""
    return host * math.sqrt(PULSE_ENERGY / (2.0 * 10.0 ** (es_n0 / 10.0)))


def draw(count, first_seed, es_n0_range):
    rng = np.random.default_rng(first_seed)
    bursts = []
    for index in range(count):
        bursts.append({
            "seed": first_seed + index,
            "phase": float(rng.uniform(0.0, 360.0)),
            "timing": float(rng.uniform(-TIMING_LIMIT, TIMING_LIMIT)),
            "host": float(rng.uniform(*HOST_RANGE)),
            "es_n0": float(rng.uniform(*es_n0_range)),
        })
    return bursts


def run(burst):
    words = block.default_slice_words()
    samples_i, samples_q = stimulus.burst(burst["seed"], words, host_amplitude=burst["host"],
                                          host_phase=burst["phase"], timing_offset=burst["timing"],
                                          noise=noise_per_rail(burst["host"], burst["es_n0"]))
    result = demod.demodulate(samples_i, samples_q, words[2:8])
    return not result["unlock"]


def line(name, bursts, locked):
    count = len(bursts)
    good = sum(locked)
    rate = 100.0 * good / count if count else 0.0
    print("%-32s %6d %6d %8.2f%%" % (name, count, good, rate))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--es-n0", type=float, nargs=2, default=ES_N0_RANGE, metavar=("LOW", "HIGH"))
    arguments = parser.parse_args()

    bursts = draw(arguments.bursts, arguments.seed, arguments.es_n0)
    with multiprocessing.Pool(arguments.jobs) as pool:
        locked = pool.map(run, bursts, chunksize=16)

    print("carrier phase 0 to 360 degrees, timing -%.1f to +%.1f samples, host %d to %d, Es/N0 %d to %d dB"
          % (TIMING_LIMIT, TIMING_LIMIT, HOST_RANGE[0], HOST_RANGE[1], arguments.es_n0[0], arguments.es_n0[1]))
    print("%-32s %6s %6s %9s" % ("bursts", "drawn", "locked", "rate"))
    inner = [index for index, burst in enumerate(bursts) if abs(burst["timing"]) <= TIMING_LOCKED]
    outer = [index for index, burst in enumerate(bursts) if abs(burst["timing"]) > TIMING_LOCKED]
    boundary = [index for index, burst in enumerate(bursts) if abs(burst["phase"] % 90.0 - 45.0) <= 5.0]
    line("all", bursts, locked)
    line("timing within %.1f" % TIMING_LOCKED, inner, [locked[index] for index in inner])
    line("timing %.1f to %.1f" % (TIMING_LOCKED, TIMING_LIMIT), outer, [locked[index] for index in outer])
    line("phase within 5 of 45 (mod 90)", boundary, [locked[index] for index in boundary])

    misses = [index for index in inner if not locked[index]]
    for index in range(len(bursts)):
        if not locked[index]:
            burst = bursts[index]
            print("%s seed %d phase %.2f timing %+.2f host %.0f Es/N0 %.1f" % (
                "MISS" if index in misses else "lost", burst["seed"], burst["phase"], burst["timing"],
                burst["host"], burst["es_n0"]))

    outer_rate = sum(locked[index] for index in outer) / len(outer) if outer else 1.0
    failed = len(misses) > 0 or outer_rate < OUTER_RATE
    print("acquisition: %d missed within %.1f samples, %.2f%% locked from %.1f to %.1f (at least %.0f%%): %s" % (
        len(misses), TIMING_LOCKED, 100.0 * outer_rate, TIMING_LOCKED, TIMING_LIMIT, 100.0 * OUTER_RATE,
        "FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
