"""Masks of a metal-only ECO against its base, layer by layer."""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIA_LAYERS = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
# core site width, um
SITE_WIDTH = 0.48
LISTED_INSTANCES = 20


class CheckError(Exception):
    pass


def read_layer_table(path):
    """(layer, datatype) -> name, such as (10, 0) -> Metal2.drawing."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise CheckError(f"layer table {path}: no layer with a name and a GDS number")
    return names


def layer_class(name):
    # Every purpose of a metal or via layer (pin, text, fill, nofill, res)
    # counts with its layer. Unnamed layers are base layers.
    layer = name.split(".")[0]
    if layer in METAL_LAYERS:
        return "metal"
    if layer in VIA_LAYERS:
        return "via"
    return "base"


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path}: no cell {top_name}")
    if top.bbox().empty():
        raise CheckError(f"{path}: {top_name} holds no shapes")

    # A macro or slice that the merge left as an empty abstract would compare
    # equal in both files and hide its masks.
    empty = sorted(layout.cell(child).name for child in top.each_child_cell() if layout.cell(child).bbox().empty())
    if empty:
        raise CheckError(f"{path}: cells without shapes under {top_name}: {' '.join(empty)}")

    specs = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CheckError(f"{path}: layer {info} has no GDS number")
        specs.append((info.layer, info.datatype))
    return layout, top, specs


# Both layouts are read once and shared with the workers by fork.
SHARED = {}


def layer_difference(spec):
    """XOR of one layer over the whole top, hierarchically, in a worker."""
    if "store" not in SHARED:
        SHARED["store"] = db.DeepShapeStore()
    regions = [db.Region(layout.begin_shapes(top, layout.layer(*spec)), SHARED["store"])
               for layout, top in SHARED["layouts"]]
    difference = regions[0] ^ regions[1]
    dbu = SHARED["layouts"][0][0].dbu
    where = "" if difference.is_empty() else str(difference.bbox().to_dtype(dbu))
    return spec, difference.area() * dbu * dbu, difference.count(), where


def shape_count(layout, spec):
    index = layout.layer(*spec)
    return sum(cell.shapes(index).size() for cell in layout.each_cell())


def cells_with_base(layout, classes):
    """Names of the cells that draw on a base layer, themselves or below."""
    base_indexes = [index for index in layout.layer_indexes()
                    if classes[(layout.get_info(index).layer, layout.get_info(index).datatype)] == "base"]
    found = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in base_indexes) \
                or any(layout.cell(child).name in found for child in cell.each_child_cell()):
            found.add(cell.name)
    return found


def placements(layout, top, classes):
    """Instances of the top cell by master and placement, as base and metal/via counts."""
    base_masters = cells_with_base(layout, classes)
    counts = {"base": collections.Counter(), "metal/via": collections.Counter()}
    for instance in top.each_inst():
        master = instance.cell.name
        key = f"{master} {instance.dcplx_trans}"
        if instance.is_regular_array():
            key += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
        counts["base" if master in base_masters else "metal/via"][key] += 1
    return counts


def listed(layers):
    return ", ".join(f"{name} ({spec[0]}/{spec[1]})" for spec, name in layers)


def compare(args):
    started = time.monotonic()
    table_path = args.layer_table or os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_TABLE)
    names = read_layer_table(table_path)
    base, base_top, base_specs = read_layout(args.base, args.top)
    eco, eco_top, eco_specs = read_layout(args.eco, args.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.dbu} and {eco.dbu} um")
    read_time = time.monotonic() - started

    print(f"masks of {args.top}: base {args.base}, ECO {args.eco}")
    print(f"layer table {table_path}: {len(names)} named layers")

    # Layer by layer, the largest layers first
    specs = sorted(set(base_specs) | set(eco_specs))
    weights = {spec: shape_count(base, spec) + shape_count(eco, spec) for spec in specs}
    SHARED["layouts"] = [(base, base_top), (eco, eco_top)]
    try:
        with ProcessPoolExecutor(args.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
            results = {result[0]: result[1:] for result in
                       pool.map(layer_difference, sorted(specs, key=lambda spec: -weights[spec]))}
    except RuntimeError as error:
        raise CheckError(f"layer comparison stopped: {error}")
    xor_time = time.monotonic() - started - read_time

    classes = {}
    changed = []
    print(f"{'layer':24s} {'gds':>9s} {'class':5s} {'xor um2':>12s} {'shapes':>8s}  where")
    for spec in specs:
        name = names.get(spec, "unnamed")
        classes[spec] = layer_class(name)
        area, count, where = results[spec]
        print(f"{name:24s} {f'{spec[0]}/{spec[1]}':>9s} {classes[spec]:5s} {area:12.3f} {count:8d}  {where}".rstrip())
        if count:
            changed.append((spec, name))

    # Instances of the top, to name a moved, added or removed cell
    before = placements(base, base_top, classes)
    after = placements(eco, eco_top, classes)
    moved_base = False
    for group in ("base", "metal/via"):
        only_base = before[group] - after[group]
        only_eco = after[group] - before[group]
        print(f"{group} instances of {args.top}: {sum(before[group].values())} in the base, "
              f"{sum(after[group].values())} in the ECO, {sum(only_base.values())} only in the base, "
              f"{sum(only_eco.values())} only in the ECO")
        if group == "base":
            moved_base = bool(only_base or only_eco)
            for label, difference in (("only in the base", only_base), ("only in the ECO", only_eco)):
                for key in sorted(difference)[:LISTED_INSTANCES]:
                    print(f"  {label}: {key}")
                if len(difference) > LISTED_INSTANCES:
                    print(f"  {label}: {len(difference) - LISTED_INSTANCES} more")

    print(f"read in {read_time:.0f} s, {len(specs)} layers compared in {xor_time:.0f} s by {args.jobs} workers, "
          f"{time.monotonic() - started:.0f} s in all")

    base_changed = [(spec, name) for spec, name in changed if classes[spec] == "base"]
    if base_changed:
        print(f"MASKS FAIL: base layers differ: {listed(base_changed)}")
        return 1
    if moved_base:
        print("note: base-layer instances differ, but their masks are equal")
    print(f"MASKS PASS: changed layers {listed(changed) or 'none'}")
    return 0


def move_cell(args):
    """Copy of a layout with one standard cell moved by one site."""
    layout, top, _ = read_layout(args.input, args.top)
    candidates = [(instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x, instance)
                  for instance in top.each_inst()
                  if instance.cell.name.startswith("sg13g2_")
                  and not re.search(r"fill|decap", instance.cell.name)]
    if not candidates:
        raise CheckError(f"{args.input}: no standard cell in {args.top}")
    _, _, instance = min(candidates, key=lambda entry: entry[:2])
    was = str(instance.dcplx_trans)
    instance.transform(db.DTrans(db.DVector(args.sites * SITE_WIDTH, 0)))
    layout.write(args.output)
    print(f"moved {instance.cell.name} from {was} to {instance.dcplx_trans} in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--top", default=os.environ.get("MASK_TOP", "cid_top"))
    check.add_argument("--layer-table", default=os.environ.get("MASK_LAYER_TABLE"))
    check.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    check.add_argument("base", nargs="?", default=os.environ.get("MASK_BASE_GDS"))
    check.add_argument("eco", nargs="?", default=os.environ.get("MASK_ECO_GDS"))

    damage = commands.add_parser("move-cell")
    damage.add_argument("--top", default=os.environ.get("MASK_TOP", "cid_top"))
    damage.add_argument("--sites", type=int, default=1)
    damage.add_argument("input")
    damage.add_argument("output")

    args = parser.parse_args()
    try:
        if args.command == "move-cell":
            return move_cell(args)
        if not args.base or not args.eco:
            raise CheckError("two GDS files are needed, the base's and the ECO's")
        return compare(args)
    except CheckError as error:
        print(f"MASKS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
