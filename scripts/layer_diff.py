#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layer_diff.py: wires and vias changed per layer between two DEFs
# ----------------------------------------------------------------------

import argparse
import collections
import gzip
import re
import sys

from ir_map import write_png

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class DefError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------------
# Via definitions
# ----------------------------------------------------------------------

def lef_vias(paths):
    """Cut and metal layers of each via that the LEF files define."""
    vias = {}
    for path in paths:
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = []
                elif words[0] == "END" and name and len(words) >= 2 and words[1] == name:
                    name = None
                elif name and words[0] == "LAYER" and len(words) >= 2:
                    vias[name].append(words[1].rstrip(";"))
    return vias


def def_vias(lines):
    """Layers of each via in the DEF's VIAS section."""
    vias = {}
    inside = False
    name = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "VIAS":
            inside = True
            continue
        if inside and words[:2] == ["END", "VIAS"]:
            break
        if not inside:
            continue
        if words[0] == "-":
            name = words[1]
            vias[name] = []
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON") and index + 1 < len(words):
                vias[name].append(words[index + 1])
            if word == "+" and index + 2 < len(words) and words[index + 1] == "LAYERS":
                vias[name].extend(words[index + 2:index + 5])
    return vias


# ----------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------

def read_wiring(path, lef_via_layers):
    """Shapes of every net, each a (layer, text) pair, from NETS and SPECIALNETS."""
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    vias = dict(lef_via_layers)
    vias.update(def_vias(lines))

    shapes = {}
    section = None
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS") and len(words) >= 2:
            section = words[0]
            continue
        if section and words[:2] == ["END", section]:
            section = None
            continue
        if not section:
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            parse_statement(" ".join(statement), section, vias, shapes, path)
            statement = []
    if not shapes:
        raise DefError(f"{path}: no NETS section with wiring")
    return shapes


def parse_statement(text, section, vias, shapes, path):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{path}: unparsed net statement: {text[:80]}")
    net = (section, words[1])
    found = shapes.setdefault(net, collections.Counter())

    # Each wiring statement starts at ROUTED, FIXED, COVER or NEW and runs
    # to the next such word or to the next '+'
    pieces = re.split(r"\s(?=(?:\+\s+)?(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s)", text)
    for piece in pieces[1:]:
        piece = re.sub(r"^\+\s+", "", piece.strip())
        piece = re.sub(r"\+\s+(SHAPE|MASK|STYLE)\s+\S+", " ", piece)
        piece = re.split(r"\s\+\s", piece)[0].rstrip(" ;")
        tokens = piece.split()
        if tokens and tokens[0] == "SHIELD":
            tokens = tokens[2:]
        else:
            tokens = tokens[1:]
        if not tokens:
            continue
        layer = tokens[0]
        # Special wiring gives a width after the layer
        if section == "SPECIALNETS" and len(tokens) > 1 and tokens[1].isdigit():
            tokens = tokens[:1] + tokens[2:]
        body = " ".join(tokens[1:])
        points = POINT.findall(body)
        rest = POINT.sub(" ", body).split()
        via_names = [word for word in rest if word in vias]
        wire = (layer, " ".join(body.split()))
        if len(points) >= 2 or "RECT" in rest:
            found[wire] += 1
        # A via changes its cut layer and the metal above and below it
        for via in via_names:
            for via_layer in set(vias[via]):
                found[(via_layer, wire[1])] += 1
        if len(points) < 2 and not via_names and "RECT" not in rest and "VIRTUAL" not in rest:
            raise DefError(f"{path}: unparsed wiring of {net[1]}: {piece[:80]}")


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def die_area(path):
    """Die corners and database units per micron."""
    units = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if line.startswith("DIEAREA") and units:
                points = [(int(x), int(y)) for x, y, _ in POINT.findall(line)]
                return (points[0], points[-1]), units
            if line.startswith("COMPONENTS"):
                break
    raise DefError(f"{path}: no UNITS or DIEAREA")


def shape_box(text):
    """Box of the points of one wiring shape, '*' repeating the last value."""
    xs, ys = [], []
    for x, y, _ in POINT.findall(text):
        xs.append(xs[-1] if x == "*" else int(x))
        ys.append(ys[-1] if y == "*" else int(y))
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def windows_of(box, die, size_um, units):
    """The sign-off DRC windows, by column and row, that a box touches."""
    (x0, y0), (x1, y1) = die
    columns = -(-(x1 - x0) // (size_um * units))
    rows = -(-(y1 - y0) // (size_um * units))
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    found = set()
    for column in range(int((box[0] - x0) // width), int((box[2] - x0) // width) + 1):
        for row in range(int((box[1] - y0) // height), int((box[3] - y0) // height) + 1):
            found.add((min(column, columns - 1), min(row, rows - 1)))
    return found


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

PIXELS_PER_UM = 4
BACKGROUND = (40, 40, 48)
GRID = (90, 90, 100)
WINDOW = (70, 70, 40)
COLOURS = {"added": (240, 60, 40), "removed": (80, 160, 255)}


def draw_image(path, die, units, changed_shapes):
    """Changed shapes over the die, added red and removed blue. The 10 um
    DRC windows are drawn as a grid, and those that hold a change are
    shaded."""
    (x0, y0), (x1, y1) = die
    width = int((x1 - x0) / units * PIXELS_PER_UM) + 1
    height = int((y1 - y0) / units * PIXELS_PER_UM) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def to_pixel(x, y):
        column = int((x - x0) / units * PIXELS_PER_UM)
        row = height - 1 - int((y - y0) / units * PIXELS_PER_UM)
        return min(max(column, 0), width - 1), min(max(row, 0), height - 1)

    def fill(box, rgb, pad=0):
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        for row in range(max(top - pad, 0), min(bottom + pad, height - 1) + 1):
            for column in range(max(left - pad, 0), min(right + pad, width - 1) + 1):
                pixels[row][column] = rgb

    # DRC windows
    columns = -(-(x1 - x0) // (10 * units))
    rows = -(-(y1 - y0) // (10 * units))
    window_width = (x1 - x0) / columns
    window_height = (y1 - y0) / rows
    marked = set()
    for _, text in changed_shapes:
        box = shape_box(text)
        if box:
            marked |= windows_of(box, die, 10, units)
    for column, row in marked:
        fill((x0 + column * window_width, y0 + row * window_height,
              x0 + (column + 1) * window_width, y0 + (row + 1) * window_height), WINDOW)
    for column in range(columns + 1):
        x = x0 + column * window_width
        fill((x, y0, x, y1), GRID)
    for row in range(rows + 1):
        y = y0 + row * window_height
        fill((x0, y, x1, y), GRID)

    # Removed first, so that added shapes stay on top
    for kind in ("removed", "added"):
        for found, text in changed_shapes:
            box = shape_box(text)
            if found == kind and box:
                fill(box, COLOURS[kind], pad=1)

    write_png(path, width, height, [[value for pixel in line for value in pixel] for line in pixels])


def layer_key(layer):
    match = re.match(r"^([A-Za-z]+)(\d+)$", layer)
    if not match:
        return (99, layer)
    return (int(match.group(2)) + (0.5 if match.group(1) == "V" else 0), layer)


def main():
    parser = argparse.ArgumentParser(description="Wires and vias changed per layer between two DEFs.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files that define vias")
    parser.add_argument("--touched", help="file of the nets that the change rewired on purpose, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--windows", help="file for the 10 um DRC windows that hold a changed shape")
    parser.add_argument("--image", help="PNG of the changed shapes over the die and its DRC windows")
    args = parser.parse_args()

    try:
        vias = lef_vias(args.lef)
        before = read_wiring(args.before, vias)
        after = read_wiring(args.after, vias)
    except (OSError, DefError) as error:
        print(f"layer diff: {error}", file=sys.stderr)
        print("layer diff: ERROR")
        return 2

    touched = set()
    if args.touched:
        with open(args.touched) as handle:
            touched = {line.strip() for line in handle if line.strip()}

    changed_shapes = []
    added = collections.Counter()
    removed = collections.Counter()
    nets_by_layer = collections.defaultdict(set)
    rewired = set()
    for net in set(before) | set(after):
        old = before.get(net, collections.Counter())
        new = after.get(net, collections.Counter())
        if old == new:
            continue
        rewired.add(net)
        for (layer, text), count in (new - old).items():
            added[layer] += count
            nets_by_layer[layer].add(net)
            changed_shapes.append(("added", text))
        for (layer, text), count in (old - new).items():
            removed[layer] += count
            nets_by_layer[layer].add(net)
            changed_shapes.append(("removed", text))

    layers = sorted(set(added) | set(removed) | {layer for shapes in before.values() for layer, _ in shapes},
                    key=layer_key)
    lines = [f"# Wiring diff, {args.before} -> {args.after}",
             f"{'layer':6} {'added':>7} {'removed':>8} {'nets':>6}"]
    for layer in layers:
        lines.append(f"{layer:6} {added[layer]:7d} {removed[layer]:8d} {len(nets_by_layer[layer]):6d}")
    changed = [layer for layer in layers if added[layer] or removed[layer]]
    neighbours = sorted(net[1] for net in rewired if net[1] not in touched)
    lines.append(f"layers changed: {' '.join(changed) if changed else 'none'}")
    lines.append(f"nets rewired: {len(rewired)} ({len(rewired) - len(neighbours)} touched by the change, "
                 f"{len(neighbours)} neighbours)")
    for net in sorted(rewired, key=lambda item: item[1]):
        layers_of_net = sorted({layer for layer, found in nets_by_layer.items() if net in found}, key=layer_key)
        kind = "touched" if net[1] in touched else "neighbour"
        lines.append(f"net {net[1]} {kind} {' '.join(layers_of_net)}")

    if args.windows:
        try:
            die, units = die_area(args.after)
        except (OSError, DefError) as error:
            print(f"layer diff: {error}", file=sys.stderr)
            print("layer diff: ERROR")
            return 2
        windows = set()
        for _, text in changed_shapes:
            box = shape_box(text)
            if box:
                windows |= windows_of(box, die, 10, units)
        names = [f"c{column}r{row}" for column, row in sorted(windows, key=lambda item: (item[1], item[0]))]
        with open(args.windows, "w") as handle:
            handle.write("\n".join(names) + "\n")
        lines.append(f"DRC windows with a changed shape: {len(names)}: {' '.join(names)}")

    if args.image:
        try:
            die, units = die_area(args.after)
        except (OSError, DefError) as error:
            print(f"layer diff: {error}", file=sys.stderr)
            print("layer diff: ERROR")
            return 2
        draw_image(args.image, die, units, changed_shapes)

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(layers) + 4]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
