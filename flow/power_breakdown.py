#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, with each clock gate's open share."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# units by instance prefix, first match wins
UNITS = {
    "cid_slice": [
        ("demodulator core", r"u_demod\.(?!u_filter\.|u_remod\.)"),
        ("matched filter", r"u_demod\.u_filter\."),
        ("remodulator", r"u_demod\.u_remod\."),
        ("lanes", r"u_lanes\.g_lane\["),
        ("residual and drain", r"u_lanes\."),
        ("code generator", r"u_code_gen\."),
        ("pass control", r"u_pass_control\."),
        ("burst receive", r"u_receive\."),
        ("settings", r"u_config\."),
        ("sample SRAMs", r"smp_bank[01]\."),
        ("replica SRAMs", r"rep_bank[01]\."),
        ("reset synchronizer", r"u_reset_sync\."),
    ],
    "cid_top": [
        ("ingress", r"u_ingress\."),
        ("dispatcher", r"u_dispatcher\."),
        ("collector", r"u_collector\."),
        ("derotator", r"u_derotator\."),
        ("accumulator", r"u_accumulator\."),
        ("partial-sum SRAMs", r"psum[0-3]\."),
        ("power", r"u_power\."),
        ("noise and peak", r"u_noise_peak\."),
        ("report queue", r"u_report_queue\.|rpt_queue\."),
        ("settings crossing", r"u_settings_(receiver|sender)\."),
        ("core registers", r"u_core_regs\."),
        ("APB registers", r"u_apb_regs\."),
        ("reset synchronizers", r"u_(core|apb)_reset_sync\."),
        ("slices", r"u_slice[0-3]$"),
    ],
}

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|sdfb|dfb)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"^(RM_|cid_slice$)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts_|clk_)")


def group_of(name, cell):
    if CLOCK_GATE.search(cell) or CLOCK_TREE.match(name.split(".")[-1]):
        return "clock network"
    if MACRO.search(cell):
        return "macro"
    if SEQUENTIAL.search(cell):
        return "sequential"
    return "combinational"


def unit_of(level, name):
    for unit, pattern in UNITS[level]:
        if re.match(pattern, name):
            return unit
    if CLOCK_TREE.match(name.split(".")[-1]):
        return "clock tree"
    return "level's own registers and repair"


def read_activity(path):
    duty = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = line_re.match(line.rstrip("\n"))
            if not match:
                raise SystemExit(f"power_breakdown: unparsed activity line: {line[:120]}")
            pin = match.group(1).replace("\\", "")
            duty[pin] = (float(match.group(2)), float(match.group(3)))
    return duty


def gated_registers(netlist):
    """Registers on each clock gate's output net, in a flat synthesized netlist."""
    cell_re = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\($")
    pin_re = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    gate_nets = {}
    clocks = collections.Counter()
    cell = name = None
    with open(netlist) as handle:
        for line in handle:
            match = cell_re.match(line)
            if match:
                cell, name = match.group(1), match.group(2).lstrip("\\")
                continue
            match = pin_re.match(line)
            if match and cell:
                pin, net = match.group(1), match.group(2).strip()
                if CLOCK_GATE.search(cell) and pin == "GCLK":
                    gate_nets[name] = net
                elif SEQUENTIAL.search(cell) and pin == "CLK":
                    clocks[net] += 1
    return {gate: clocks[net] for gate, net in gate_nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--busy", action="append", default=[],
                        help="UNIT=PIN: share of the workload that PIN is 1")
    parser.add_argument("--slice-run", help="the slice's sign-off run, whose power each slice instance adds at the top")
    parser.add_argument("--netlist", help="synthesized netlist, for the registers behind each clock gate")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()
    run = Path(args.run)

    table = run / "power" / "instances.tsv"
    report = json.load(open(run / "report.json"))
    figures = report.get("figures", {})
    rows = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    groups = collections.defaultdict(float)
    leakage = 0.0
    gates = []
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: unexpected header in {table}")
        for line in handle:
            name, cell, internal, switching, leak, total = line.rstrip("\n").split("\t")
            if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
                continue
            total_mw = float(total) * 1e3
            group = group_of(name, cell)
            unit = unit_of(args.level, name)
            rows[unit][group] += total_mw
            counts[unit][group] += 1
            groups[group] += total_mw
            leakage += float(leak) * 1e3
            if CLOCK_GATE.search(cell):
                gates.append(name)

    if args.slice_run:
        slice_mw = json.load(open(Path(args.slice_run) / "report.json"))["figures"]["power_mw"]
        rows["slices"]["macro"] += 4 * slice_mw
        counts["slices"]["macro"] += 4
        groups["macro"] += 4 * slice_mw
    total = sum(groups.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        raise SystemExit(f"power_breakdown: instances add to {total:.2f} mW, the run says {figures['power_mw']:.2f}")

    activity = read_activity(run / "activity" / "activity.tcl")
    clock_rate = activity["clk"][0]

    print(f"Power of {run.name} ({args.level}): {figures['power_mw']:.2f} mW")
    print()
    print("By group (mW): this table, then the run's own figures")
    for group in ("clock network", "sequential", "combinational", "macro"):
        key = {"clock network": "clock_power_mw"}.get(group, group + "_power_mw")
        print(f"  {group:15s} {groups[group]:8.2f}  {figures.get(key, float('nan')):8.2f}")
    print(f"  {'leakage':15s} {leakage:8.3f}  {figures.get('leakage_power_mw', float('nan')):8.3f}  (within the groups)")
    if args.slice_run:
        print(f"  (the four slices at {slice_mw:.2f} mW each, from their own run, are in macro)")
    print()
    print("By unit (mW): total, clock network, sequential, combinational, macro; flops")
    busy = dict(item.split("=", 1) for item in args.busy)
    out_units = {}
    for unit in sorted(rows, key=lambda u: -sum(rows[u].values())):
        values = rows[unit]
        share = ""
        if unit in busy:
            pin = busy[unit]
            if pin not in activity:
                raise SystemExit(f"power_breakdown: busy pin {pin} of {unit} has no activity")
            share = f"busy {100 * activity[pin][1]:5.1f}%"
        print(f"  {unit:34s} {sum(values.values()):7.2f} {values['clock network']:6.2f} {values['sequential']:6.2f}"
              f" {values['combinational']:6.2f} {values['macro']:6.2f}  {counts[unit]['sequential']:5d}  {share}")
        out_units[unit] = dict(values, flops=counts[unit]["sequential"])
    print()
    print("Clock gates: share of clock edges passed (enable pin high), workload")
    opened = {}
    for name in sorted(gates):
        pin = name + ".GATE"
        if pin not in activity:
            raise SystemExit(f"power_breakdown: gate enable {pin} has no activity")
        opened[name] = activity[pin][1]
    registers = gated_registers(args.netlist) if args.netlist else {}
    by_prefix = collections.defaultdict(list)
    for name, share in opened.items():
        by_prefix[re.sub(r"\[\d+\]", "[*]", name)].append((share, registers.get(name)))
    for prefix, items in sorted(by_prefix.items()):
        shares = [share for share, _ in items]
        counts_known = [count for _, count in items if count is not None]
        flops = f"{sum(counts_known):5d} registers" if len(counts_known) == len(items) else "  registers not found"
        print(f"  {prefix:50s} {len(items):3d} gates {flops}  open {100 * sum(shares) / len(shares):5.1f}%")
    print(f"  clock rate {clock_rate / 2e6:.1f} MHz")

    if args.json:
        json.dump({"groups": groups, "leakage_mw": leakage, "units": out_units, "gates": opened,
                   "figures": {k: v for k, v in figures.items() if "power" in k}}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    sys.exit(main())
