#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py: which DRC windows the sign-off runs drew
# ----------------------------------------------------------------------

"""Lists the 10 um windows that each sign-off DRC run checked, and the union.

Each argument is the drc folder of one run (OUT/drc), which holds one GDS
clip per window drawn. A window is named by its column and row on the die.
Exits 0 when every window was drawn, 1 when some never were, 2 when a
folder or clip cannot be read.
"""

import argparse
import glob
import math
import os
import re
import sys

WINDOW_UM = 10.0
LOCAL_UM = 15.0


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    print("drc_windows: ERROR")
    sys.exit(2)


def window_of(path, db):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no top cell")

    # The clip carries the die outline and some full-length straps. The
    # window is where the layers that end near it overlap.
    die = top.dbbox()
    local = db.DBox()
    for index in layout.layer_indexes():
        box = db.DBox()
        for shape in top.shapes(index).each():
            box += shape.dbbox()
        if box.empty():
            continue
        if box.width() < LOCAL_UM and box.height() < LOCAL_UM:
            local += box
    if local.empty():
        fail(f"no window found in {path}")
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    column = int(local.center().x / (die.width() / columns))
    row = int(local.center().y / (die.height() / rows))
    return (column, row), (columns, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--need", help="file of windows (cCOLUMNrROW, one a line) that must each be drawn")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing")

    needed = None
    if arguments.need:
        try:
            with open(arguments.need) as handle:
                needed = [line.strip() for line in handle if line.strip()]
        except OSError as error:
            fail(f"cannot read {arguments.need}: {error}")
        if not needed or any(not re.match(r"^c\d+r\d+$", name) for name in needed):
            fail(f"{arguments.need} holds no window or an unparsed line")

    drawn = set()
    first_drawn = {}
    grid = None
    for folder in arguments.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            fail(f"no window clips in {folder}")
        here = set()
        for clip in clips:
            window, size = window_of(clip, db)
            if grid is not None and size != grid:
                fail(f"{clip} lies on a {size[0]} x {size[1]} grid, the others on {grid[0]} x {grid[1]}")
            grid = size
            here.add(window)
        new = here - drawn
        for window in new:
            first_drawn[f"c{window[0]}r{window[1]}"] = folder
        drawn |= here
        print(f"{folder}: {len(here)} windows, {len(new)} new, {len(drawn)} in all")

    columns, rows = grid
    missing = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in drawn]
    print(f"windows drawn: {len(drawn)} of {columns * rows} ({columns} columns, {rows} rows)")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (c, row) in drawn else "." for c in range(columns)))
    if needed is not None:
        for name in needed:
            print(f"needed {name}: " + (f"first drawn by {first_drawn[name]}" if name in first_drawn else "never drawn"))
        undrawn = [name for name in needed if name not in first_drawn]
        print(f"needed windows drawn: {len(needed) - len(undrawn)} of {len(needed)}")
        sys.exit(1 if undrawn else 0)
    if missing:
        print("never drawn: " + " ".join(f"c{c}r{r}" for c, r in missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
