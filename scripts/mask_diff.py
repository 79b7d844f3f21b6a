#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mask_diff.py: drawn geometry changed per mask layer between two GDS files
# ----------------------------------------------------------------------

# A mask changes when the merged geometry of its layer changes, not when a
# wire is split or a via's enclosure is drawn inside an existing wire.
# This script merges each metal and via layer of both files, flat, and
# reports the polygons and area of their exclusive-or. Layers named by
# --held must show an empty exclusive-or.
#
#   compare: mask_diff.py compare --before A.gds --after B.gds --lyt X.lyt
#            --held M5,V5,... --report R.txt
#   bad input: mask_diff.py doctor --in B.gds --out BAD.gds --lyt X.lyt
#            --layer M5 (adds one 1 um by 0.024 um shape at the die centre)
#
# Exit 0 when every held layer is unchanged, 1 when one changed, 2 when the
# comparison cannot be made (a file, the layer map or a held layer missing).

import argparse
import multiprocessing
import re
import sys

import klayout.db as db

LAYER_NAME = re.compile(r"^(M|V)\d$")


class MaskError(Exception):
    pass


def layer_map(lyt_path):
    """Drawn layers M1..M9 and V0..V9 with their GDS layer and datatype."""
    try:
        text = open(lyt_path).read()
    except OSError as err:
        raise MaskError(f"cannot read the layer map {lyt_path}: {err}")
    layers = {}
    for entry in re.findall(r"'([^']+)'", text):
        parts = entry.split(":")
        if len(parts) != 2:
            continue
        name = parts[0].strip()
        number = parts[1].strip().split("/")
        if LAYER_NAME.match(name) and len(number) == 2:
            layers[name] = (int(number[0]), int(number[1]))
    if not any(name.startswith("M") for name in layers):
        raise MaskError(f"no metal layers in the layer map of {lyt_path}")
    return layers


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as err:
        raise MaskError(f"cannot read {path}: {err}")
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        raise MaskError(f"{path} has {len(layout.top_cells())} top cells, 1 expected")
    return layout


def merged(layout, number):
    index = layout.find_layer(number[0], number[1])
    if index is None:
        return None
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


# The layouts are read once; the layers are compared by forked workers.
LAYOUTS = {}


def compare_layer(item):
    name, number = item
    before = merged(LAYOUTS["before"], number)
    after = merged(LAYOUTS["after"], number)
    if before is None and after is None:
        return name, None
    before = before if before is not None else db.Region()
    after = after if after is not None else db.Region()
    dbu = LAYOUTS["before"].dbu
    xor = before ^ after
    boxes = [polygon.bbox() for polygon in xor.each()]
    area = xor.area() * dbu * dbu
    first = [f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"
             for box in boxes[:3]]
    return name, {"shapes": before.count(), "changed": len(boxes), "area": area, "first": first}


def sort_key(name):
    # M1, V1, M2, V2, ... in stacking order
    return (int(name[1]), 0 if name[0] == "M" else 1)


def compare(args):
    layers = layer_map(args.lyt)
    held = [name.strip() for name in args.held.split(",") if name.strip()]
    for name in held:
        if name not in layers:
            raise MaskError(f"held layer {name} is not in the layer map")
    LAYOUTS["before"] = read_gds(args.before)
    LAYOUTS["after"] = read_gds(args.after)
    if LAYOUTS["before"].dbu != LAYOUTS["after"].dbu:
        raise MaskError("the two files have different database units")

    items = sorted(layers.items(), key=lambda item: sort_key(item[0]))
    context = multiprocessing.get_context("fork")
    with context.Pool(args.jobs) as pool:
        results = dict(pool.map(compare_layer, items))

    lines = [f"before: {args.before}", f"after:  {args.after}",
             f"held:   {', '.join(held) or 'none'}", "",
             f"{'layer':6} {'gds':>7} {'polygons':>9} {'changed':>8} {'area um2':>10}  status",
             ]
    failed = []
    for name, number in items:
        result = results[name]
        gds = f"{number[0]}/{number[1]}"
        if result is None:
            status = "absent in both"
            if name in held:
                status = "absent in both: held layer cannot be compared"
                failed.append((name, 2))
            lines.append(f"{name:6} {gds:>7} {'-':>9} {'-':>8} {'-':>10}  {status}")
            continue
        if result["changed"] == 0:
            status = "unchanged"
        else:
            status = "CHANGED " + " ".join(result["first"])
        if name in held:
            status += " (held)"
            if result["changed"]:
                failed.append((name, 1))
        lines.append(f"{name:6} {gds:>7} {result['shapes']:>9} {result['changed']:>8} "
                     f"{result['area']:>10.4f}  {status}")
    changed = [name for name, _ in items if results[name] and results[name]["changed"]]
    lines.append("")
    lines.append(f"masks changed: {len(changed)} ({', '.join(changed) or 'none'})")
    if any(code == 2 for _, code in failed):
        verdict, code = "mask diff: a held layer could not be compared: ERROR", 2
    elif failed:
        verdict, code = ("mask diff: held layers changed: "
                         + ", ".join(name for name, _ in failed) + ": FAIL"), 1
    else:
        verdict, code = f"mask diff: {len(held)} held layers unchanged: PASS", 0
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return code


def doctor(args):
    layers = layer_map(args.lyt)
    if args.layer not in layers:
        raise MaskError(f"layer {args.layer} is not in the layer map")
    layout = read_gds(args.input)
    top = layout.top_cell()
    centre = top.bbox().center()
    index = layout.layer(*layers[args.layer])
    half_w = int(round(0.5 / layout.dbu))
    half_h = int(round(0.012 / layout.dbu))
    top.shapes(index).insert(db.Box(centre.x - half_w, centre.y - half_h,
                                    centre.x + half_w, centre.y + half_h))
    layout.write(args.output)
    print(f"mask diff: one {args.layer} shape added at "
          f"({centre.x * layout.dbu:.3f} {centre.y * layout.dbu:.3f}) in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    cmp_parser = sub.add_parser("compare")
    cmp_parser.add_argument("--before", required=True)
    cmp_parser.add_argument("--after", required=True)
    cmp_parser.add_argument("--lyt", required=True)
    cmp_parser.add_argument("--held", default="")
    cmp_parser.add_argument("--report")
    cmp_parser.add_argument("--jobs", type=int, default=4)
    bad_parser = sub.add_parser("doctor")
    bad_parser.add_argument("--in", dest="input", required=True)
    bad_parser.add_argument("--out", dest="output", required=True)
    bad_parser.add_argument("--lyt", required=True)
    bad_parser.add_argument("--layer", required=True)
    args = parser.parse_args()
    try:
        return compare(args) if args.command == "compare" else doctor(args)
    except MaskError as err:
        print(f"mask diff: {err}: ERROR")
        return 2


if __name__ == "__main__":
    sys.exit(main())
