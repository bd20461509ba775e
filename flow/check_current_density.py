"""Current density in the supply grid of a finished level.

Reads the currents that the sign-off's static drop analysis wrote for each
supply net (one line for each piece of the grid between two nodes, in
amperes), and holds each piece to the average current density limit that the
kit's technology LEF gives its layer:

* a wire on a routing layer against the limit in mA per um of width, with the
  narrowest supply wire that the level's DEF draws on that layer (or the
  layer's minimum width where the DEF draws none, as inside a macro);
* a via between two layers against the limit of its cut layer in mA per um2
  of cut, times the smallest total cut area of any via that the DEF defines
  between those layers.

Both choices are the worst case for each piece, so the check can only be too
strict. Any missing file, unread line or layer without a limit fails.

Usage: python3 check_current_density.py --lef TECH.lef --def LEVEL.def
           --level NAME [--scale F] CURRENT.csv ...
--scale multiplies every current, to show that the check fails on a damaged
input.
"""

import argparse
import csv
import re
import sys


def read_lef(path):
    """Layer name -> dict(type, width, limit) from a technology LEF."""
    layers = {}
    current = None
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#")[0].strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            # A layer's definition opens with a bare "LAYER name"; the
            # geometry of a via names its layers with a semicolon.
            if words[0] == "LAYER" and len(words) == 2 and current is None and not line.endswith(";"):
                current = words[1]
                layers[current] = {"type": None, "width": None, "limit": None}
            elif words[0] == "END" and current is not None and words[1:] == [current]:
                current = None
            elif current is not None:
                if words[0] == "TYPE":
                    layers[current]["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layers[current]["width"] = float(words[1])
                elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and len(words) == 3:
                    layers[current]["limit"] = float(words[2])
    return layers


def read_def(path):
    """Narrowest supply wire by layer (um), and smallest cut area (um2) by layer pair."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
            if not (name and layers and cut):
                continue
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            area = cuts * int(cut.group(1)) * int(cut.group(2)) / dbu / dbu
            vias[name.group(1)] = (layers.group(1), layers.group(2), layers.group(3), area)

    widths = {}
    pair_area = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no SPECIALNETS section")
    for piece in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)([^\n]*)", section.group(1)):
        layer, width, rest = piece.group(1), int(piece.group(2)), piece.group(3)
        if width > 0:
            widths[layer] = min(widths.get(layer, width / dbu), width / dbu)
        for name in re.findall(r"\) (\S+)\s*$", rest):
            if name in vias:
                bottom, cut_layer, top, area = vias[name]
                key = frozenset((bottom, top))
                old = pair_area.get(key)
                if old is None or area < old[1]:
                    pair_area[key] = (cut_layer, area)
    return widths, pair_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("currents", nargs="+")
    args = parser.parse_args()

    layers = read_lef(args.lef)
    widths, pair_area = read_def(args.def_path)

    worst = {}
    failures = []
    pieces = 0
    for path in args.currents:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
        if len(rows) < 2 or rows[0][:1] != ["Node0 Layer"] or len(rows[0]) != 7:
            failures.append(f"{path}: not a current file of the drop analysis")
            continue
        for number, row in enumerate(rows[1:], start=2):
            try:
                layer0, layer1 = row[0], row[3]
                amps = abs(float(row[6])) * args.scale
            except (IndexError, ValueError):
                failures.append(f"{path}:{number}: unread line {row}")
                continue
            milliamps = amps * 1e3
            if layer0 == layer1:
                key = layer0
                size = widths.get(key, (layers.get(key) or {}).get("width"))
                where = "{0:.4f} mA in {1:g} um = {2:.4f} mA/um, limit {3:g}"
            else:
                entry = pair_area.get(frozenset((layer0, layer1)))
                if entry is None:
                    failures.append(f"{path}:{number}: no via between {layer0} and {layer1} in the DEF")
                    continue
                key, size = entry
                where = "{0:.4f} mA through {1:.4f} um2 of cut = {2:.3f} mA/um2, limit {3:g}"
            info = layers.get(key)
            if info is None or info["limit"] is None:
                failures.append(f"{path}:{number}: no current limit for {key}")
                continue
            if size is None:
                failures.append(f"{path}:{number}: no width for {key}")
                continue
            density = milliamps / size
            ratio = density / info["limit"]
            where = where.format(milliamps, size, density, info["limit"])
            pieces += 1
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, f"{row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]}): {where}")

    if pieces == 0 and not failures:
        failures.append("no current read")
    for key in sorted(worst, key=lambda name: -worst[name][0]):
        ratio, where = worst[key]
        print(f"{args.level} {key:10s} worst {100 * ratio:6.1f}% of the limit: {where}")
    over = [key for key in worst if worst[key][0] > 1.0]
    for key in over:
        failures.append(f"{key} over its limit")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    scale = "" if args.scale == 1.0 else f", currents scaled by {args.scale:g}"
    if failures:
        print(f"CURRENT DENSITY FAIL {args.level}: {len(failures)} failures in {pieces} pieces{scale}")
        return 1
    top = max(worst.values())[0]
    print(f"CURRENT DENSITY PASS {args.level}: {pieces} pieces, worst {100 * top:.1f}% of its limit{scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
