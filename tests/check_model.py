#!/usr/bin/env python3
"""Model-level checks of the design-review findings that need no RTL."""

import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases as cases  # noqa: E402
from cid import block  # noqa: E402
from cid import demod  # noqa: E402
from cid import slice as cid_slice  # noqa: E402
from cid import stimulus  # noqa: E402

# R4: four coherent bursts raise the peak's log power by log2(16) = 4.0
RISE_LOG2 = 4.0
RISE_TOLERANCE = 0.2
LOG_UNIT = 256


def settings_events(carriers, threshold=cases.CASE_THRESHOLD):
    events = [{"kind": "apb_write", "address": cases.THRESHOLD, "data": threshold}]
    for carrier, length in sorted(carriers.items()):
        events.append({"kind": "apb_write", "address": cases.CARRIER + 4 * carrier,
                       "data": cases.carrier_word(length)})
    return events


def burst_event(tag, waveform, malformed="none"):
    return {"kind": "burst", "tag": tag, "i": waveform[0], "q": waveform[1], "malformed": malformed}


def fields(word):
    return {"carrier": word >> 29, "phase": (word >> 21) & 0xFF, "ratio": (word >> 8) & 0x1FFF, "dump": word & 0xFF}


def check_rise(wrong):
    """R4: host phases 20, 110, 200 and 290 degrees at length 4 against the same bursts one at a time."""
    signals = cases.Signals(100, block.default_slice_words())
    waveforms = []
    for offset in (20, 110, 200, 290):
        waveform = signals.host((90,), phase=offset)
        if wrong:
            # the carrier ID turned against its host, as an unresolved quadrant would leave it
            waveform = signals.host(phase=offset)
            turned = stimulus.burst(signals.next_seed(), signals.words, host=False,
                                    host_phase=offset * 2, terminals=[(90, cases.TERMINAL)], noise=0.0)
            waveform = ([a + b for a, b in zip(waveform[0], turned[0])],
                        [a + b for a, b in zip(waveform[1], turned[1])])
        waveforms.append(waveform)
    events = settings_events({0: 1, 1: 4})
    for waveform in waveforms:
        events.append(burst_event(0, waveform))
    for waveform in waveforms:
        events.append(burst_event(1, waveform))
    result = block.run(events)
    single = [dump for dump in result["dumps"] if dump["carrier"] == 0]
    combined = [dump for dump in result["dumps"] if dump["carrier"] == 1][0]
    reference = sum(dump["peak_log"] for dump in single) / len(single)
    rise = (combined["peak_log"] - reference) / LOG_UNIT
    ok = abs(rise - RISE_LOG2) <= RISE_TOLERANCE and combined["phase"] == 90
    return ok, "peak log power rise %.3f over the mean of the single bursts (phase %d), goal 4.0 +/- 0.2" % (
        rise, combined["phase"])


def phase_events(signals):
    events = settings_events({0: 1, 1: 1})
    events.append(burst_event(0, signals.host()))
    events.append(burst_event(1, signals.host()))
    for phase in (0, 4, 255):
        events.append(burst_event(0, signals.host((phase,))))
        events.append(burst_event(1, signals.host((255 - phase,))))
    return events


def design_lanes():
    """LANES as rtl/cid_config.vh sets it."""
    with open(os.path.join(cases.ROOT, "rtl", "cid_config.vh")) as handle:
        return int(re.search(r"`define\s+CID_LANES\s+(\d+)", handle.read()).group(1))


def check_phase_bound(wrong):
    """R3: at LANES 40, 32 and the design's value no lane at phase 256 or above leaves a slice."""
    signals = cases.Signals(200, block.default_slice_words())
    waveform = signals.host((255,))
    notes = []
    ok = True
    sizes = sorted({40, 32, design_lanes()}, reverse=True)
    for lanes in sizes:
        result = cid_slice.run_burst(waveform[0], waveform[1], signals.words, 0, 1, lanes)
        passes = result["passes"]
        if wrong:
            # a last pass that lets its invalid lanes out
            header, sums = passes[-1]
            passes = passes[:-1] + [(header, sums + [0] * (cid_slice.passes(lanes) * lanes - 256))]
        phases = [index * lanes + lane for index, (_, sums) in enumerate(passes) for lane in range(len(sums))]
        bound = max(phases) <= 255 and len(phases) == 256
        ok = ok and bound
        notes.append("L=%d: %d sums, highest phase %d" % (lanes, len(phases), max(phases)))
    events = phase_events(cases.Signals(300, block.default_slice_words()))
    reports = [block.run(events, lanes)["reports"] for lanes in sizes]
    seen = [fields(word)["phase"] for word in reports[0]]
    same = all(item == reports[0] for item in reports)
    agree = same and seen == [0, 255, 4, 251, 255, 0]
    notes.append("reports at every size %s, phases %s" % ("agree" if same else "differ", seen))
    return ok and agree, "; ".join(notes)


def check_contexts(wrong):
    """R1: one carrier at lengths 1, 2 and 3, each dump reports its own terminal."""
    notes = []
    ok = True
    for length in (1, 2, 3):
        signals = cases.Signals(400 + length, block.default_slice_words())
        events = settings_events({5: length})
        for _ in range(length):
            events.append(burst_event(5, signals.host()))
        order = [10, 200, 70, 130]
        for dump, phase in enumerate(order):
            for count in range(length):
                terminal = phase
                if wrong and count == 1:
                    # a second burst of the dump carries the next dump's terminal
                    terminal = order[(dump + 1) % 4]
                events.append(burst_event(5, signals.host((terminal,),
                                                          amplitude=cases.TERMINAL * (1.5 if terminal != phase else 1.0))))
        reports = [fields(word) for word in block.run(events)["reports"]]
        phases = [report["phase"] for report in reports]
        dumps = [report["dump"] for report in reports]
        good = phases == order and dumps == [1, 2, 3, 4]
        ok = ok and good
        notes.append("L%d phases %s dumps %s" % (length, phases, dumps))
    return ok, "; ".join(notes)


def check_restart(wrong):
    """Second review, case 1: a change of length, code or enable restarts integration."""
    signals = cases.Signals(500, block.default_slice_words())
    events = settings_events({2: 1})
    for _ in range(3):
        events.append(burst_event(2, signals.host((44,))))
    def carrier(word):
        return {"kind": "apb_write", "address": cases.CARRIER + 8, "data": word}

    off = [carrier(cases.carrier_word(1, enable=False)), burst_event(2, signals.host((44,))),
           carrier(cases.carrier_word(1))]
    changes = [[carrier(cases.carrier_word(2))], [carrier(cases.carrier_word(1))],
               [{"kind": "apb_write", "address": cases.CODE_APPLY, "data": 1}], off]
    for change, bursts in zip(changes, (4, 2, 2, 2)):
        if not wrong:
            events.extend(change)
        for _ in range(bursts):
            events.append(burst_event(2, signals.host((44,))))
    result = block.run(events)
    dumps = [(dump["formed_before"], dump["dump_count"], dump["report"] is not None) for dump in result["dumps"]]
    # after each restart a dump forms the floor (count 0, no report), and reports follow from count 1
    expected = [(False, 0, False), (True, 1, True), (True, 2, True),
                (False, 0, False), (True, 1, True),
                (False, 0, False), (True, 1, True),
                (False, 0, False), (True, 1, True),
                (False, 0, False), (True, 1, True)]
    return dumps == expected, "dumps (formed, count, report): %s" % dumps


def check_bad_floor(wrong):
    """Second review, case 2: a bad burst neither forms nor moves the floor."""
    signals = cases.Signals(600, block.default_slice_words())
    events = settings_events({3: 1})
    length = stimulus.BURST_LENGTH if wrong else 300
    events.append(burst_event(3, signals.host((60,), length=length), "none" if wrong else "short"))
    events.append(burst_event(3, signals.host((60,))))
    events.append(burst_event(3, signals.host((60,))))
    events.append(burst_event(3, signals.host((60,), length=700 if not wrong else stimulus.BURST_LENGTH),
                              "none" if wrong else "long"))
    events.append(burst_event(3, signals.host((60,))))
    dumps = block.run(events)["dumps"]
    formed = [dump["formed_before"] for dump in dumps]
    floors = [dump["floor_before"] for dump in dumps]
    ok = formed == [False, False, True, True, True] and floors[4] == floors[3] and dumps[0]["bad"] and dumps[3]["bad"]
    return ok, "formed before each dump %s, floors %s" % (formed, floors)


def check_cut(wrong):
    """Second review, case 3: the valid burst after a cut is dispatched and reported."""
    signals = cases.Signals(700, block.default_slice_words())
    events = settings_events({0: 1, 1: 1})
    events.append(burst_event(1, signals.host()))
    events.append(burst_event(1, signals.host((99,))))
    cut = signals.host((12,), length=200)
    valid = signals.host((99,))
    if wrong:
        # an ingress that ignores the new first flag joins the two bursts
        events.append(burst_event(0, (cut[0] + valid[0], cut[1] + valid[1]), "long"))
    else:
        events.append(burst_event(0, cut, "cut"))
        events.append(burst_event(1, valid))
    result = block.run(events)
    reports = [fields(word) for word in result["reports"]]
    counters = result["counters"]
    ok = [report["carrier"] for report in reports] == [1, 1] and counters["COUNT_BAD"] == 1
    return ok, "reports on carriers %s, bad %d, bursts %d" % (
        [report["carrier"] for report in reports], counters["COUNT_BAD"], counters["COUNT_BURSTS"])


def check_acquisition(wrong):
    """Carrier phases next to the slicer boundary, with the unique word one symbol early, on time and late."""
    words = block.default_slice_words()
    position = words[3] & 0x7F
    shifts = (-1, 0, 2) if wrong else (-1, 0, 1)
    notes = []
    ok = True
    for shift in shifts:
        for phase in (44.0, 45.0, 46.0, 135.0, 224.0, 316.0):
            # the burst carries its word at P + shift, the demodulator looks for it at P
            sent = list(words)
            sent[3] = (sent[3] & ~0x7F) | (position + shift)
            waveform = stimulus.burst(800 + int(phase), sent, host_amplitude=cases.HOST, host_phase=phase,
                                      noise=cases.NOISE)
            result = demod.demodulate(waveform[0], waveform[1], words[2:8])
            estimate = math.degrees(math.atan2(result["sin"], result["cos"])) % 360.0
            error = (estimate - phase + 180.0) % 360.0 - 180.0
            good = not result["unlock"] and result["word_shift"] == shift and abs(error) <= 3.0
            ok = ok and good
            if not good or phase == 45.0:
                notes.append("word at P%+d, %g degrees: %s at P%+d, estimate %.1f" % (
                    shift, phase, "unlock" if result["unlock"] else "lock", result["word_shift"], estimate))
    return ok, "; ".join(notes)


CHECKS = [
    ("R4 rise", check_rise),
    ("R3 bound", check_phase_bound),
    ("R1 contexts", check_contexts),
    ("review 1 restart", check_restart),
    ("review 2 floor", check_bad_floor),
    ("review 3 cut", check_cut),
    ("acquisition", check_acquisition),
]


def main():
    passed = 0
    failed = 0
    for name, check in CHECKS:
        ok, note = check(False)
        caught, wrong_note = check(True)
        good = ok and not caught
        passed += int(good)
        failed += int(not good)
        print("%-17s %s  %s" % (name, "pass" if ok else "FAIL", note))
        print("%-17s %s  %s" % ("", "caught" if not caught else "MISSED", "wrong input: " + wrong_note))
    for miss in cases.MISSES:
        print("%-17s MISS  %s" % ("signals", miss))
    failed += int(len(cases.MISSES) > 0)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
