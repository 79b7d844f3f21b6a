#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py: static drop map from sign-off's voltage file
# ----------------------------------------------------------------------

"""Draws the static drop of one supply net as a PNG and prints its peaks.

The input is the voltage file that sign-off's drop analysis writes for a
net (OUT/ir/NET.voltage.csv): one row per cell pin with its place and
voltage. Each 1 um bin takes the worst drop of the pins in it, on a scale
from blue (no drop) to red (the scale's top). Exits 2 on a file that
cannot be read or holds no pin.
"""

import argparse
import csv
import struct
import sys
import zlib

BIN_UM = 1.0
PIXELS = 4


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    print("ir_map: ERROR")
    sys.exit(2)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 200)), (0.6, (240, 220, 40)), (1.0, (220, 30, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv from sign-off")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage in V, 0 for ground")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the scale")
    parser.add_argument("--mark-mv", type=float, default=None,
                        help="pins with more drop are drawn as 5 um squares, so that single nodes show")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    pins = []
    try:
        with open(arguments.voltage, newline="") as handle:
            for row in csv.DictReader(handle):
                drop = abs(arguments.supply - float(row["Voltage"])) * 1000.0
                pins.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {arguments.voltage}: {error}")
    if not pins:
        fail(f"no pin in {arguments.voltage}")

    columns = int(arguments.width / BIN_UM) + 1
    rows = int(arguments.height / BIN_UM) + 1
    worst = [[0.0] * columns for _ in range(rows)]
    for x, y, drop, _ in pins:
        reach = 2 if arguments.mark_mv is not None and drop > arguments.mark_mv else 0
        for row in range(int(y / BIN_UM) - reach, int(y / BIN_UM) + reach + 1):
            for column in range(int(x / BIN_UM) - reach, int(x / BIN_UM) + reach + 1):
                if 0 <= row < rows and 0 <= column < columns:
                    worst[row][column] = max(worst[row][column], drop)

    image = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend(colour(worst[row][column] / arguments.scale_mv) * PIXELS)
        image.extend([line] * PIXELS)
    write_png(arguments.out, columns * PIXELS, rows * PIXELS, image)

    pins.sort(key=lambda pin: -pin[2])
    mean = sum(pin[2] for pin in pins) / len(pins)
    print(f"pins {len(pins)}, mean drop {mean:.2f} mV, worst {pins[0][2]:.2f} mV "
          f"({100.0 * pins[0][2] / 700.0:.2f}% of 0.7 V)")
    seen = set()
    for x, y, drop, name in pins:
        if name in seen:
            continue
        seen.add(name)
        print(f"  {drop:6.2f} mV at ({x:7.2f}, {y:6.2f}) {name}")
        if len(seen) == 8:
            break


if __name__ == "__main__":
    main()
