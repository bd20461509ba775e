#!/usr/bin/env python3
"""Slice views that each top names, against the top's own lane count."""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

LANE_INSTANCE = re.compile(r"\bu_lanes\.g_lane\[(\d+)\]\.")
DEFAULT_LANES = re.compile(r"^\s*`define\s+CID_LANES\s+(\d+)", re.MULTILINE)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_lanes(path):
    with open(path) as handle:
        indexes = {int(match) for match in LANE_INSTANCE.findall(handle.read())}
    if not indexes:
        raise SystemExit("SLICE VIEWS FAIL: no lane instances in %s" % path)
    if indexes != set(range(len(indexes))):
        raise SystemExit("SLICE VIEWS FAIL: lane indexes of %s are not 0 to %d" % (path, len(indexes) - 1))
    return len(indexes)


def write(arguments):
    lanes = netlist_lanes(arguments.netlist)
    lines = ["# slice views of one build, written by flow/check_slice_views.py",
             "lanes %d %s %s" % (lanes, os.path.normpath(arguments.netlist), sha256(arguments.netlist))]
    for path in arguments.views:
        lines.append("view %s %s" % (os.path.normpath(path), sha256(path)))
    with open(arguments.manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("slice views: %d lanes, %d views recorded in %s" % (lanes, len(arguments.views), arguments.manifest))


def read_manifest(path):
    lanes = None
    views = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "lanes" and len(words) == 4:
                lanes = (int(words[1]), words[2], words[3])
            elif words[0] == "view" and len(words) == 3:
                views[words[1]] = words[2]
            else:
                raise SystemExit("SLICE VIEWS FAIL: %s line %d is not understood: %s" % (path, number, line.strip()))
    if lanes is None or not views:
        raise SystemExit("SLICE VIEWS FAIL: %s has no lane count or no views" % path)
    return lanes, views


def design_lanes(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    for define in design.get("defines") or []:
        name, _, value = define.partition("=")
        if name == "CID_LANES":
            return int(value)
    with open(os.path.join("rtl", "cid_config.vh")) as handle:
        match = DEFAULT_LANES.search(handle.read())
    if not match:
        raise SystemExit("SLICE VIEWS FAIL: no CID_LANES in %s or in the RTL's default" % design_path)
    return int(match.group(1))


def check_top(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    expected = design_lanes(config["design"])
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == "cid_slice"]
    if len(macros) != 1:
        return ["%s names cid_slice %d times" % (config_path, len(macros))]
    macro = macros[0]
    named = [macro["lef"], macro["gds"]] + [macro["lib"][corner] for corner in sorted(macro["lib"])]
    manifest_path = os.path.join(os.path.dirname(macro["lef"]), "manifest.txt")
    if not os.path.exists(manifest_path):
        return ["%s: no manifest %s beside the slice LEF" % (config_path, manifest_path)]
    (lanes, netlist, netlist_sum), views = read_manifest(manifest_path)
    faults = []
    if lanes != expected:
        faults.append("%s: the top is built with %d lanes, and %s records a slice of %d"
                      % (config_path, expected, manifest_path, lanes))
    if sha256(netlist) != netlist_sum:
        faults.append("%s: netlist %s changed since its views were written" % (config_path, netlist))
    counted = netlist_lanes(netlist)
    if counted != expected:
        faults.append("%s: netlist %s holds %d lanes, not %d" % (config_path, netlist, counted, expected))
    for path in named:
        key = os.path.normpath(path)
        if key not in views:
            faults.append("%s: %s is not among the views recorded in %s" % (config_path, path, manifest_path))
        elif not os.path.exists(path) or sha256(path) != views[key]:
            faults.append("%s: %s differs from the view recorded in %s" % (config_path, path, manifest_path))
    print("%s: %d lanes expected, %d views named, slice of %d lanes in %s"
          % (config_path, expected, len(named), counted, os.path.dirname(netlist)))
    return faults


def check(arguments):
    faults = []
    for config_path in arguments.configs:
        faults += check_top(config_path)
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        print("SLICE VIEWS FAIL: %d faults" % len(faults))
        return 1
    print("SLICE VIEWS PASS: %d tops name the slice views of their own lane count" % len(arguments.configs))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--manifest", required=True)
    writer.add_argument("views", nargs="+")
    checker = commands.add_parser("check")
    checker.add_argument("configs", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
