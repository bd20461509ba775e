#!/usr/bin/env python3
"""Writes the stimulus and expected lane-sum beats of the slice unit bench."""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cid import codegen  # noqa: E402
from cid import demod  # noqa: E402
from cid import slice as cid_slice  # noqa: E402
from cid import stimulus  # noqa: E402

COMMAND_END = 0
COMMAND_BEAT = 1
COMMAND_WRITE = 2

ALTERNATE_WORD0 = 0x0069_0021
ALTERNATE_WORD1 = 0x0155_00AA
NO_UNIQUE_WORD = 0xFFFF_FFFF


def beat_command(first, last, tag, dump, sample_i, sample_q):
    word = COMMAND_BEAT << 60
    word |= int(first) << 59
    word |= int(last) << 58
    word |= (tag & 7) << 55
    word |= int(dump) << 54
    word |= (sample_q & 0xFFF) << 12
    word |= sample_i & 0xFFF
    return word


def write_command(address, data):
    return (COMMAND_WRITE << 60) | ((address & 0xF) << 32) | (data & 0xFFFF_FFFF)


def scenario():
    """Bursts and settings writes in the order in which the bench sends them.

    Each item is ("write", address, data), or ("burst", i, q, tag, dump,
    write) where write is an optional settings write sent after beat 100.
    """
    defaults = [codegen.DEFAULT_WORD0, codegen.DEFAULT_WORD1] + list(demod.default_settings())
    alternate = [ALTERNATE_WORD0, ALTERNATE_WORD1] + defaults[2:]
    items = []

    good_i, good_q = stimulus.burst(1, defaults, terminals=[(10, 40.0)])
    items.append(("burst", good_i, good_q, 3, 0, None))

    short_i, short_q = stimulus.burst(2, defaults, length=300)
    items.append(("burst", short_i, short_q, 5, 1, None))

    # new code set, written while earlier bursts are still in their passes
    items.append(("write", 0, ALTERNATE_WORD0))
    items.append(("write", 1, ALTERNATE_WORD1))
    coded_i, coded_q = stimulus.burst(3, alternate, terminals=[(200, 40.0)], host_phase=30.0)
    items.append(("burst", coded_i, coded_q, 1, 0, None))

    # taps change in the middle of this burst, so only the next one sees it
    long_i, long_q = stimulus.burst(4, alternate, length=700)
    items.append(("burst", long_i, long_q, 2, 0, (0, codegen.DEFAULT_WORD0)))

    items.append(("write", 2, NO_UNIQUE_WORD))
    noise_i, noise_q = stimulus.noise_burst(5)
    items.append(("burst", noise_i, noise_q, 6, 1, None))
    items.append(("write", 2, defaults[2]))

    items.append(("burst", [17], [-9], 7, 0, None))

    items.append(("write", 1, codegen.DEFAULT_WORD1))
    last_i, last_q = stimulus.burst(6, defaults, terminals=[(255, 40.0), (0, 30.0)], host_phase=-70.0)
    items.append(("burst", last_i, last_q, 0, 1, None))
    return defaults, items


def write_case(lanes, directory):
    defaults, items = scenario()
    shadow = list(defaults)
    commands = []
    expected = []
    drops = 0
    unlocks = 0
    for item in items:
        if item[0] == "write":
            _, address, data = item
            commands.append(write_command(address, data))
            shadow[address] = data
            continue
        _, samples_i, samples_q, tag, dump, write = item
        words = list(shadow)
        count = len(samples_i)
        for index in range(count):
            commands.append(beat_command(index == 0, index == count - 1, tag, dump,
                                         samples_i[index], samples_q[index]))
            if write is not None and index == 100:
                commands.append(write_command(write[0], write[1]))
                shadow[write[0]] = write[1]
        result = cid_slice.run_burst(samples_i, samples_q, words, tag, dump, lanes)
        drops += int(result["bad"])
        unlocks += int(result["unlock"])
        expected.extend(result["beats"])
    commands.append(COMMAND_END << 60)

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        for word in commands:
            handle.write(f"{word:016x}\n")
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        for head, data in expected:
            handle.write(f"{(head << 44) | data:012x}\n")
    with open(os.path.join(directory, "counts.hex"), "w") as handle:
        for value in (len(commands), len(expected), drops, unlocks):
            handle.write(f"{value:08x}\n")
    return len(commands), len(expected), drops, unlocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[32, 40, 8])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "unit_slice"))
    arguments = parser.parse_args()
    for lanes in arguments.lanes:
        directory = os.path.join(arguments.out, f"lanes{lanes}")
        commands, beats, drops, unlocks = write_case(lanes, directory)
        print(f"lanes {lanes}: {commands} commands, {beats} beats, {drops} bad, {unlocks} unlocked")


if __name__ == "__main__":
    main()
