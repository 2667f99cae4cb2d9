#!/usr/bin/env python3
# ============================================================================
# bump_sources.py -- bump points of a sign-off configuration as source files
# ============================================================================
"""Writes NET.vsrc for each net under [power] sources of a sign-off
configuration: one line a bump point with x, y, the 2 um size of the point
and the net's voltage, the format that the router's drop analysis reads.

With --shift-y, every rail's rows move up by that many um, and the rows are
laid out again over the length of the M9 straps (--rows-from, --rows-to),
50 um apart, so that a row that leaves one end comes back at the other."""

import argparse
import pathlib
import sys
import tomllib

PITCH = 50.0


def read_sources(config):
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        raise SystemExit(f"bump_sources: {config} has no [power] sources")
    for net, points in sources.items():
        for point in points:
            if len(point) != 3:
                raise SystemExit(f"bump_sources: {net} point {point} is not [layer, x, y]")
    return sources


def shifted(points, shift, rows_from, rows_to):
    columns = sorted({round(float(point[1]), 3) for point in points})
    phase = (float(points[0][2]) + shift - rows_from) % PITCH
    rows = []
    row = rows_from + phase
    while row <= rows_to:
        rows.append(row)
        row += PITCH
    return [(x, y) for x in columns for y in rows]


def write_sources(sources, supply, ground, out, shift=None, rows_from=None, rows_to=None):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for net, points in sources.items():
        volts = 0.0 if net == ground else supply
        if shift is None:
            places = [(float(point[1]), float(point[2])) for point in points]
        else:
            places = shifted(points, shift, rows_from, rows_to)
        lines = [f"{x:.3f}, {y:.3f}, 2, {volts}" for x, y in places]
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"{net}: {len(lines)} points at {volts} V")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--supply", type=float, required=True, help="volts of the power nets")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--shift-y", type=float)
    parser.add_argument("--rows-from", type=float, default=1.531)
    parser.add_argument("--rows-to", type=float, default=357.029)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = read_sources(args.config)
    write_sources(sources, args.supply, args.ground, args.out, args.shift_y, args.rows_from, args.rows_to)
    return 0


if __name__ == "__main__":
    sys.exit(main())
