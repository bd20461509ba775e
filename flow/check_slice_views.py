#!/usr/bin/env python3
"""Slice views that each top names, against the top's own lane count."""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

LANE_INSTANCE = re.compile(r"\bu_lanes\.g_lane\\?\[(\d+)\\?\]\.")
PART_LANES = re.compile(r"^CID_LANES\s*=\s*(\d+)\s*$", re.MULTILINE)
PART_SLICE = re.compile(r"^SLICE_DIE_AREA\s*=\s*0\s+0\s+([\d.]+)\s+([\d.]+)\s*$", re.MULTILINE)
LEF_SIZE = re.compile(r"^MACRO\s+cid_slice\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.MULTILINE | re.DOTALL)
DEFAULT_LANES = re.compile(r"^\s*`define\s+CID_LANES\s+(\d+)", re.MULTILINE)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def counted_lanes(path):
    with open(path) as handle:
        indexes = {int(match) for match in LANE_INSTANCE.findall(handle.read())}
    if not indexes:
        raise SystemExit("SLICE VIEWS FAIL: no lane instances in %s" % path)
    if indexes != set(range(len(indexes))):
        raise SystemExit("SLICE VIEWS FAIL: lane indexes of %s are not 0 to %d" % (path, len(indexes) - 1))
    return len(indexes)


# Paths in a manifest count from its own folder
def write(arguments):
    folder = os.path.dirname(os.path.abspath(arguments.manifest))
    lanes = counted_lanes(arguments.source)
    lines = ["# slice views of one build, written with them by flow/check_slice_views.py",
             "lanes %d %s %s" % (lanes, os.path.relpath(arguments.source, folder), sha256(arguments.source))]
    for path in arguments.views:
        lines.append("view %s %s" % (os.path.relpath(path, folder), sha256(path)))
    with open(arguments.manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("slice views: %d lanes, %d views recorded in %s" % (lanes, len(arguments.views), arguments.manifest))


def read_manifest(path):
    folder = os.path.dirname(os.path.abspath(path))
    lanes = None
    views = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "lanes" and len(words) == 4:
                lanes = (int(words[1]), os.path.normpath(os.path.join(folder, words[2])), words[3])
            elif words[0] == "view" and len(words) == 3:
                views[os.path.normpath(os.path.join(folder, words[1]))] = words[2]
            else:
                raise SystemExit("SLICE VIEWS FAIL: %s line %d is not understood: %s" % (path, number, line.strip()))
    if lanes is None or not views:
        raise SystemExit("SLICE VIEWS FAIL: %s has no lane count or no views" % path)
    return lanes, views


def part_outline(lanes):
    """The slice outline that the part of this lane count gives, from its settings file."""
    for name in sorted(os.listdir(os.path.join("flow", "parts"))):
        with open(os.path.join("flow", "parts", name)) as handle:
            text = handle.read()
        found = PART_LANES.search(text)
        outline = PART_SLICE.search(text)
        if found and outline and int(found.group(1)) == lanes:
            return float(outline.group(1)), float(outline.group(2))
    return None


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
    faults = []

    # The LEF's size against the outline of the part with the top's lane count
    outline = part_outline(expected)
    with open(macro["lef"]) as handle:
        size = LEF_SIZE.search(handle.read())
    if outline is None:
        faults.append("%s: no part in flow/parts has %d lanes" % (config_path, expected))
    elif size is None:
        faults.append("%s: %s gives no size for cid_slice" % (config_path, macro["lef"]))
    elif abs(float(size.group(1)) - outline[0]) > 0.005 or abs(float(size.group(2)) - outline[1]) > 0.005:
        faults.append("%s: %s is %s x %s um, and the %d-lane slice is %.2f x %.2f um"
                      % (config_path, macro["lef"], size.group(1), size.group(2), expected, outline[0], outline[1]))

    # The manifest that the views were written with
    manifest_path = os.path.join(os.path.dirname(macro["lef"]), "manifest.txt")
    if not os.path.exists(manifest_path):
        return faults + ["%s: no manifest %s beside the slice LEF" % (config_path, manifest_path)]
    (lanes, source, source_sum), views = read_manifest(manifest_path)
    if lanes != expected:
        faults.append("%s: the top is built with %d lanes, and %s records a slice of %d"
                      % (config_path, expected, manifest_path, lanes))
    if not os.path.exists(source) or sha256(source) != source_sum:
        faults.append("%s: %s changed since its views were written" % (config_path, source))
        counted = None
    else:
        counted = counted_lanes(source)
        if counted != expected:
            faults.append("%s: %s holds %d lanes, not %d" % (config_path, source, counted, expected))
    for path in named:
        key = os.path.normpath(os.path.abspath(path))
        if key not in views:
            faults.append("%s: %s is not among the views recorded in %s" % (config_path, path, manifest_path))
        elif not os.path.exists(path) or sha256(path) != views[key]:
            faults.append("%s: %s differs from the view recorded in %s" % (config_path, path, manifest_path))
    print("%s: %d lanes expected, %d views named, slice of %s lanes in %s"
          % (config_path, expected, len(named), counted, os.path.relpath(os.path.dirname(source))))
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
    writer.add_argument("--source", required=True, help="the routed slice's DEF or netlist")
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
