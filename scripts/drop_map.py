#!/usr/bin/env python3
# ============================================================================
# drop_map.py -- static drop map of a window, as a PNG
# ============================================================================
"""Each panel is a map of one rail's static drop over a window of the
outline, drawn from the voltage file of a drop analysis (instance, terminal,
layer, x, y, voltage a line). A pixel takes the largest drop of the pins that
fall in it; pixels without a pin stay dark grey. The colour runs from blue at
no drop through green and yellow to red at --full, and is white above it. A
magenta square marks the panel's worst pin.

    drop_map.py --window 0 258.56 100 358.56 --full 17.5 --out map.png \\
        VDD:0.7:before/VDD.voltage.csv VDD:0.7:after/VDD.voltage.csv ...

Panels are placed left to right in the order given, with --columns a row."""

import argparse
import csv
import struct
import sys
import zlib

GREY = (40, 40, 40)
GAP = (255, 255, 255)


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 200)), (0.33, (20, 180, 60)), (0.66, (240, 220, 20)), (1.0, (220, 20, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def read_panel(spec, window, scale):
    try:
        net, supply, path = spec.split(":", 2)
        supply = float(supply)
    except ValueError:
        raise SystemExit(f"drop_map: panel '{spec}' is not NET:VOLTS:FILE")
    x0, y0, x1, y1 = window
    width = round((x1 - x0) * scale)
    height = round((y1 - y0) * scale)
    drops = [[None] * width for _ in range(height)]
    count = 0
    with open(path) as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"drop_map: unreadable line in {path}: {row}")
            if not (x0 <= x < x1 and y0 <= y < y1):
                continue
            column = int((x - x0) * scale)
            line = height - 1 - int((y - y0) * scale)
            drop = abs(supply - volts) if net != "VSS" else abs(volts)
            if drops[line][column] is None or drop > drops[line][column]:
                drops[line][column] = drop
            count += 1
    if count == 0:
        raise SystemExit(f"drop_map: no pin of {path} lies in the window")
    worst = max(value for line in drops for value in line if value is not None)
    return drops, worst, count, worst_pixel(drops, worst)


def worst_pixel(drops, worst):
    for line, values in enumerate(drops):
        for column, value in enumerate(values):
            if value == worst:
                return line, column
    return None


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--full", type=float, required=True, help="drop in mV drawn in red")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--columns", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("panels", nargs="+")
    args = parser.parse_args()

    panels = []
    for spec in args.panels:
        drops, worst, count, place = read_panel(spec, args.window, args.scale)
        print(f"{spec}: {count} pins in the window, worst {worst * 1e3:.2f} mV")
        panels.append((drops, place))

    # Panels in a grid with a 10-pixel margin
    height = len(panels[0][0])
    width = len(panels[0][0][0])
    rows = (len(panels) + args.columns - 1) // args.columns
    margin = 10
    canvas = [[GAP] * (args.columns * (width + margin) + margin) for _ in range(rows * (height + margin) + margin)]
    for index, (drops, place) in enumerate(panels):
        top = margin + (index // args.columns) * (height + margin)
        left = margin + (index % args.columns) * (width + margin)
        for line in range(height):
            for column in range(width):
                value = drops[line][column]
                pixel = GREY if value is None else colour(value * 1e3 / args.full)
                canvas[top + line][left + column] = pixel

        # Worst pin
        line, column = place
        for step in range(-4, 5):
            for line_at, column_at in ((line - 4, column + step), (line + 4, column + step),
                                       (line + step, column - 4), (line + step, column + 4)):
                if 0 <= line_at < height and 0 <= column_at < width:
                    canvas[top + line_at][left + column_at] = (255, 0, 255)
    write_png(args.out, canvas)
    return 0


if __name__ == "__main__":
    sys.exit(main())
