#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_map.py: decap density and spare clusters of a layout
# ----------------------------------------------------------------------

"""Draws where the decap and the spare cells of a DEF lie, as a PNG.

Each 2 um bin is coloured by the share of its area that decap covers, from
blue (none) to red (the scale's top). RAMs are grey and spare cells white.
Prints the decap's share in each quarter of the die from west to east and
in the RAMs' rows. Exits 2 on a DEF that cannot be read or holds no decap.
"""

import argparse
import re
import sys

from ir_map import colour, write_png

BIN_UM = 2.0
PIXELS = 5


def fail(message):
    print(f"cell_map: {message}", file=sys.stderr)
    print("cell_map: ERROR")
    sys.exit(2)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--scale", type=float, default=1.0, help="decap share at the top of the scale")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{arguments.def_file} has no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    width = int(die.group(3)) / scale
    height = int(die.group(4)) / scale

    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1
    decap = [[0.0] * columns for _ in range(rows)]
    ram = [[False] * columns for _ in range(rows)]
    spare = [[False] * columns for _ in range(rows)]
    quarters = [0.0] * 4
    ram_rows = 0.0
    total = 0.0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)"
                             r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1), re.M):
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            fail(f"master {master} is in no LEF")
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        cell_width, cell_height = sizes[master]
        column, row = int(x / BIN_UM), int(y / BIN_UM)
        if master.startswith("DECAP"):
            area = cell_width * cell_height
            decap[row][column] += area
            quarters[min(3, int(4 * x / width))] += area
            if y < 21.0 or y > height - 21.0:
                ram_rows += area
            total += area
        elif master.startswith("fakeregfile"):
            for bin_row in range(row, int((y + cell_height) / BIN_UM) + 1):
                for bin_column in range(column, int((x + cell_width) / BIN_UM) + 1):
                    if bin_row < rows and bin_column < columns:
                        ram[bin_row][bin_column] = True
        elif name.startswith(arguments.spare_prefix + "_"):
            spare[row][column] = True
    if total == 0.0:
        fail(f"no decap in {arguments.def_file}")

    image = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if spare[row][column]:
                rgb = (255, 255, 255)
            elif ram[row][column]:
                rgb = (128, 128, 128)
            else:
                rgb = colour(decap[row][column] / (BIN_UM * BIN_UM) / arguments.scale)
            line.extend(rgb * PIXELS)
        image.extend([line] * PIXELS)
    write_png(arguments.out, columns * PIXELS, rows * PIXELS, image)

    print(f"decap {total:.1f} um2; by quarter west to east: "
          + ", ".join(f"{100.0 * part / total:.1f}%" for part in quarters)
          + f"; in the RAM rows (21 um at the north and south edges): {100.0 * ram_rows / total:.1f}%")


if __name__ == "__main__":
    main()
