#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_area.py: SLVT share and utilization of a layout
# ----------------------------------------------------------------------

import argparse
import re
import sys


class ParseError(Exception):
    pass


def read_lefs(paths):
    sites = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", match.group(2), re.M)
            if not size or not kind:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            macros[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    if not macros:
        raise ParseError("no macro in the LEF files")
    return sites, macros


def read_def(path, sites, macros):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError(f"{path} has no UNITS")
    scale = float(units.group(1))

    # Core: the box around every row
    boxes = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1"
                             r"\s+STEP\s+(\d+)\s+\d+\s*;", text, re.M):
        site, x, y, count, step = match.groups()
        if site not in sites:
            raise ParseError(f"site {site} is in no LEF")
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + int(count) * int(step) / scale, y + sites[site]))
    if not boxes or len(boxes) != len(re.findall(r"^ROW\s", text, re.M)):
        raise ParseError(f"{path}: rows missing or unparsed")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError(f"{path} has no COMPONENTS")
    masters = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ParseError(f"{path}: {len(masters)} components parsed of {section.group(1)}")
    unknown = sorted({master for _, master in masters if master not in macros})
    if unknown:
        raise ParseError(f"masters in no LEF: {', '.join(unknown[:5])}")
    return core, masters


def tally(core, masters, macros, spare_prefix):
    kinds = ("logic", "spare", "tap", "decap", "fill", "ram")
    counts = {kind: 0 for kind in kinds}
    counts["slvt"] = 0
    areas = {kind: 0.0 for kind in kinds}
    for name, master in masters:
        area, kind = macros[master]
        if kind.startswith("BLOCK"):
            group = "ram"
        elif kind == "CORE WELLTAP":
            group = "tap"
        elif master.startswith("DECAP"):
            group = "decap"
        elif kind == "CORE SPACER":
            group = "fill"
        elif name.startswith(spare_prefix + "_"):
            group = "spare"
        else:
            group = "logic"
            if master.endswith("_SL"):
                counts["slvt"] += 1
        counts[group] += 1
        areas[group] += area
    areas["core"] = (core[2] - core[0]) * (core[3] - core[1])
    return counts, areas


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_slvt(counts, limit):
    if counts["logic"] == 0:
        raise ParseError("no logic cells in the layout")
    share = 100.0 * counts["slvt"] / counts["logic"]
    passed = share <= limit
    print(f"slvt share: {counts['slvt']} of {counts['logic']} logic cells, {share:.2f}%, "
          f"limit {limit:g}%: {'PASS' if passed else 'FAIL'}")
    return passed


def check_utilization(areas, target, tolerance):
    # The target is the logic's: cells with taps, and the RAMs. Spares,
    # decap and fill are added one at a time after it.
    core = areas["core"]
    logic = areas["logic"] + areas["tap"] + areas["ram"]
    utilization = 100.0 * logic / core
    line = (f"utilization: cells {areas['logic']:.1f} um2 + taps {areas['tap']:.1f} um2 + RAMs "
            f"{areas['ram']:.1f} um2 over core {core:.1f} um2 = {utilization:.2f}%")
    steps = []
    total = logic
    for kind in ("spare", "decap", "fill"):
        total += areas[kind]
        steps.append(f"+{kind} {areas[kind]:.1f} um2 {100.0 * total / core:.2f}%")
    print(f"utilization steps: {', '.join(steps)}")
    if target is None:
        print(f"{line}, no target for this layout")
        return True
    passed = abs(utilization - target) <= tolerance
    print(f"{line}, target {target:g} +- {tolerance:g}: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization from a DEF and its LEFs.")
    parser.add_argument("check", choices=("slvt", "utilization"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    parser.add_argument("--target", type=float, help="utilization target in percent")
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--spare-prefix", default="spare", help="instance name prefix of the spare cells")
    args = parser.parse_args()
    try:
        sites, macros = read_lefs(args.lef)
        core, masters = read_def(args.def_file, sites, macros)
        counts, areas = tally(core, masters, macros, args.spare_prefix)
        print(f"{args.def_file}: {len(masters)} components, {counts['logic']} logic cells, "
              f"{counts['spare']} spares, {counts['ram']} RAMs, {counts['tap']} taps, "
              f"{counts['decap']} decap, {counts['fill']} fill")
        if args.check == "slvt":
            passed = check_slvt(counts, args.slvt_limit)
        else:
            passed = check_utilization(areas, args.target, args.tolerance)
    except (ParseError, OSError) as error:
        print(f"def_area: {error}", file=sys.stderr)
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
