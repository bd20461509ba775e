"""Writes the top unit bench's case: bursts, the lane sums that the slice stand-in sends, and the expected reports."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from cid import block  # noqa: E402
from cid import slice as cid_slice  # noqa: E402
from cid import top  # noqa: E402

CARRIER_SETTINGS = {0: 1, 1: 3, 2: 2, 4: 4}
THRESHOLD = 0x0180

# carrier, samples, malformed, terminal phase, unlock
BURSTS = [
    (0, 512, "none", 10, False), (1, 512, "none", 200, False), (0, 512, "none", 70, False),
    (2, 512, "none", 130, False), (0, 512, "none", 200, False), (1, 512, "none", 200, False),
    (3, 512, "none", 5, False), (2, 512, "none", 130, False), (0, 512, "none", 255, False),
    (1, 512, "none", 200, False), (4, 512, "none", 0, False), (0, 512, "none", 4, False),
    (2, 300, "short", 130, False), (2, 512, "none", 130, False), (4, 512, "none", 0, False),
    (0, 700, "long", 10, False), (1, 512, "cut", 200, False), (1, 512, "none", 200, False),
    (2, 200, "cut", 130, False), (4, 512, "none", 0, False), (0, 512, "none", 10, True),
    (1, 512, "none", 200, False), (2, 512, "none", 130, False), (4, 512, "none", 0, False),
    (0, 512, "none", 10, False), (2, 512, "none", 130, False), (0, 512, "none", 128, False),
    (2, 512, "none", 130, False), (0, 512, "none", 10, False), (2, 512, "none", 130, False),
]

# a sustained load on the four enabled carriers
WORKLOAD = [((0, 1, 2, 4)[k % 4], 512, "none", (37 * k) % 256, False) for k in range(48)]

# every burst a dump, with the report stream held off, so that the queue fills
DROP_SETTINGS = {0: 1, 1: 1, 2: 1, 4: 1}
DROPS = [((0, 1, 2, 4)[k % 4], 512, "none", (91 * k) % 256, False) for k in range(300)]

# the stand-in cycles through this many sets of lane sums
SUM_SETS = 64


def synthetic_sums(rng, phase, unlock):
    """Lane sums of one burst: noise, a terminal at phase, rotated by a random estimate."""
    angle = rng.uniform(-np.pi, np.pi)
    cos = int(round(2047 * np.cos(angle)))
    sin = int(round(2047 * np.sin(angle)))
    noise_i = rng.integers(-3000, 3000, top.CODE_PHASES)
    noise_q = rng.integers(-3000, 3000, top.CODE_PHASES)
    amplitude = 60000
    noise_i[phase] += int(amplitude * np.cos(angle))
    noise_q[phase] += int(amplitude * np.sin(angle))
    return cos, sin, noise_i, noise_q, unlock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--case", choices=("basic", "workload", "drops"), default="basic")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "..", "cases", "top_unit"))
    arguments = parser.parse_args()
    lanes = arguments.lanes
    rng = np.random.default_rng(7)
    bursts = {"basic": BURSTS, "workload": WORKLOAD, "drops": DROPS}[arguments.case]
    settings = DROP_SETTINGS if arguments.case == "drops" else CARRIER_SETTINGS
    folder = os.path.join(arguments.out, arguments.case)

    events = [{"kind": "apb_write", "address": 0x010, "data": THRESHOLD}]
    if arguments.case == "drops":
        events.append({"kind": "rpt_ready", "value": 0})
    for carrier, length in settings.items():
        events.append({"kind": "apb_write", "address": 0x080 + 4 * carrier, "data": ((length - 1) << 8) | 1})

    dispatched = []
    for carrier, samples, malformed, phase, unlock in bursts:
        events.append({"kind": "burst", "tag": carrier, "i": [0] * samples, "q": [0] * samples,
                       "malformed": malformed})
        if carrier in settings:
            if len(dispatched) < SUM_SETS:
                dispatched.append(synthetic_sums(rng, phase, unlock))
            else:
                dispatched.append(dispatched[len(dispatched) % SUM_SETS])

    order = iter(dispatched)

    def stand_in(samples_i, samples_q, words, tag, dump, lanes_used):
        cos, sin, sums_i, sums_q, unlock = next(order)
        malformed = len(samples_i) != cid_slice.BURST_LENGTH
        bad = malformed or unlock
        passes = []
        for pass_index in range(cid_slice.passes(lanes_used)):
            last = pass_index == cid_slice.passes(lanes_used) - 1
            header = cid_slice.header_beat(pass_index, last, tag, dump, bad, cos, sin)
            count = cid_slice.valid_lanes(lanes_used, pass_index)
            base = pass_index * lanes_used
            beats = [cid_slice.sum_beat(0 if bad else sums_i[base + lane], 0 if bad else sums_q[base + lane])
                     for lane in range(count)]
            passes.append((header, beats))
        return {"malformed": malformed, "unlock": unlock, "bad": bad, "cos": cos, "sin": sin, "passes": passes}

    cid_slice.run_burst = stand_in
    if arguments.case == "drops":
        events.append({"kind": "rpt_ready", "value": 1})
    result = block.run(events, lanes=lanes)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "settings.hex"), "w") as handle:
        handle.write("%08x\n" % THRESHOLD)
        for carrier in range(8):
            length = settings.get(carrier)
            handle.write("%08x\n" % ((((length - 1) << 8) | 1) if length else 0))
    with open(os.path.join(folder, "bursts.hex"), "w") as handle:
        handle.write("%08x\n" % len(bursts))
        for carrier, samples, malformed, _, _ in bursts:
            handle.write("%08x\n" % ((carrier << 16) | (int(malformed == "cut") << 15) | samples))
    with open(os.path.join(folder, "sums.hex"), "w") as handle:
        for cos, sin, sums_i, sums_q, unlock in dispatched[:SUM_SETS]:
            handle.write("%011x\n" % ((int(unlock) << 24) | ((cos & 0xFFF) << 12) | (sin & 0xFFF)))
            for phase in range(top.CODE_PHASES):
                handle.write("%011x\n" % cid_slice.sum_beat(sums_i[phase], sums_q[phase]))
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        counters = result["counters"]
        handle.write("%08x\n" % len(result["reports"]))
        for name in ("COUNT_BURSTS", "COUNT_BAD", "COUNT_REPORTS", "COUNT_DROPPED", "COUNT_UNLOCK"):
            handle.write("%08x\n" % counters[name])
        for word in result["reports"]:
            handle.write("%08x\n" % word)
    print("bursts %d dispatched %d dumps %d reports %d" % (len(bursts), len(dispatched), len(result["dumps"]),
                                                           len(result["reports"])))
    print(result["counters"])


if __name__ == "__main__":
    main()
