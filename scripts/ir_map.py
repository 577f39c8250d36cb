#!/usr/bin/env python3
"""Draws the static drop map of both rails from sign-off's IR voltage files."""
import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

# COLOURS
# blue at no drop, through green and yellow, to red at the limit; white bins
# hold no pin
STOPS = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 210, 40)), (1.0, (220, 30, 30))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def drop_grid(path, rail, supply, width, height, bin_um):
    columns, rows = int(width / bin_um) + 1, int(height / bin_um) + 1
    grid = np.full((rows, columns), -1.0)
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            column, line = int(x / bin_um), int(y / bin_um)
            if 0 <= column < columns and 0 <= line < rows:
                grid[line, column] = max(grid[line, column], 100.0 * drop / supply)
                count += 1
    if count == 0:
        raise ValueError(f"{path}: no pin inside the die")
    return grid


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit", type=float, default=1.6, help="drop in % of the supply drawn red")
    parser.add_argument("--bin", type=float, default=10.0, help="bin edge in um")
    args = parser.parse_args()

    panels = []
    try:
        with open(args.def_file) as handle:
            head = handle.read(200000)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
        die = [int(value) / units for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", head).groups()]
        for rail in ("VDD", "VSS"):
            grid = drop_grid(f"{args.ir_dir}/{rail}.voltage.csv", rail, args.supply, die[0], die[1], args.bin)
            print(f"{rail}: worst {grid.max():.3f}% of {args.supply} V over {np.count_nonzero(grid >= 0)} bins")
            panels.append(grid)
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"ir-map: FAIL, {error}")
        return 1

    # PICTURE
    # VDD left, VSS right, north up, with a scale strip from 0 to the limit
    # along the bottom
    rows, columns = panels[0].shape
    gap, strip = 8, 12
    image = np.full((rows + gap + strip, 2 * columns + gap, 3), 255, np.uint8)
    for index, grid in enumerate(panels):
        left = index * (columns + gap)
        for line in range(rows):
            for column in range(columns):
                if grid[line, column] >= 0:
                    image[rows - 1 - line, left + column] = colour(grid[line, column] / args.limit)
    for column in range(image.shape[1]):
        image[rows + gap:, column] = colour(column / (image.shape[1] - 1))
    write_png(args.output, image)
    print(f"ir-map: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
