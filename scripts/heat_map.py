#!/usr/bin/env python3
# ============================================================================
# heat_map.py : heat map CSV to a small picture and a table
# ============================================================================
"""Render a heat map dump (x0,y0,x1,y1,value) as a PPM picture, with the
macros' outlines from the DEF drawn over it, and print the mean of each
bin of a coarse grid."""
import argparse
import csv
import re
import sys


def read_map(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) < 5:
            sys.exit(f"{path}: no heat map header")
        for line in reader:
            if len(line) < 5:
                sys.exit(f"{path}: short line {line}")
            rows.append(tuple(float(value) for value in line[:5]))
    if not rows:
        sys.exit(f"{path}: empty heat map")
    return rows


def macro_boxes(path, names):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6)}
    boxes = []
    for master, x, y in re.findall(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        if master in sizes and master in names:
            width, height = sizes[master]
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def colour(value, top):
    share = max(0.0, min(1.0, value / top))
    # dark blue, through green and yellow, to red
    stops = [(0.0, (20, 20, 60)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv_file")
    parser.add_argument("ppm_file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--top", type=float, default=100.0, help="value drawn red")
    parser.add_argument("--bin", type=float, nargs=2, default=(20.0, 12.5), help="table bin, um")
    args = parser.parse_args()

    rows = read_map(args.csv_file)
    width = max(row[2] for row in rows)
    height = max(row[3] for row in rows)
    columns = int(width * args.scale) + 1
    lines = int(height * args.scale) + 1
    pixels = [[(0, 0, 0)] * columns for _ in range(lines)]
    for x0, y0, x1, y1, value in rows:
        rgb = colour(value, args.top)
        for line in range(int(y0 * args.scale), min(lines, int(y1 * args.scale) + 1)):
            row = pixels[lines - 1 - line]
            for column in range(int(x0 * args.scale), min(columns, int(x1 * args.scale) + 1)):
                row[column] = rgb
    for x0, y0, x1, y1 in macro_boxes(args.def_file, {"fakeram_256x128", "fakeregfile_128x64"}):
        for x in (x0, x1):
            column = min(columns - 1, int(x * args.scale))
            for line in range(int(y0 * args.scale), min(lines, int(y1 * args.scale) + 1)):
                pixels[lines - 1 - line][column] = (255, 255, 255)
        for y in (y0, y1):
            line = min(lines - 1, int(y * args.scale))
            for column in range(int(x0 * args.scale), min(columns, int(x1 * args.scale) + 1)):
                pixels[lines - 1 - line][column] = (255, 255, 255)
    with open(args.ppm_file, "w") as handle:
        handle.write(f"P3\n{columns} {lines}\n255\n")
        for row in pixels:
            handle.write(" ".join(f"{r} {g} {b}" for r, g, b in row) + "\n")

    bin_x, bin_y = args.bin
    sums = {}
    for x0, y0, x1, y1, value in rows:
        key = (int(x0 // bin_x), int(y0 // bin_y))
        total, count = sums.get(key, (0.0, 0))
        sums[key] = (total + value, count + 1)
    keys_x = sorted({key[0] for key in sums})
    keys_y = sorted({key[1] for key in sums}, reverse=True)
    print(f"mean per {bin_x:g} x {bin_y:g} um bin, north at the top, west on the left")
    for key_y in keys_y:
        cells = []
        for key_x in keys_x:
            total, count = sums.get((key_x, key_y), (0.0, 0))
            cells.append(f"{total / count:4.0f}" if count else "   .")
        print(f"{key_y * bin_y:6.1f} " + "".join(cells))


if __name__ == "__main__":
    main()
