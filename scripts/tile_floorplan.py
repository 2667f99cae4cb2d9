#!/usr/bin/env python3
# ============================================================================
# tile_floorplan.py -- tile outline from the synthesized area
# ============================================================================

import argparse
import json
import math
import re
import sys

from flowlib import read_cell_sizes, read_instances, read_settings, round_up


SITE_HEIGHT = 0.27


def scan_twin(cell):
    """The scan flop that replaces a plain flop in the layout."""
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--side", type=float, help="fixed outline side in um")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_cell_sizes(args.lef)

    # Cell area with scan flops
    area = 0.0
    flops = 0
    cells = read_instances(args.netlist)
    for cell in cells:
        twin = scan_twin(cell)
        if twin:
            flops += 1
            cell = twin
        if cell not in sizes:
            sys.exit(f"tile_floorplan: no LEF size for {cell}")
        width, height = sizes[cell]
        area += width * height

    # Side from utilization, taps included
    utilization = settings["tile_utilization"]
    margin = settings["tile_core_margin"]
    quantum = settings["tile_side_quantum"]
    tap_width, _ = sizes[next(name for name in sizes if name.startswith("TAPCELL_ASAP7_75t_R"))]
    core = math.sqrt(area / utilization)
    for _ in range(3):
        rows = core / SITE_HEIGHT
        taps = rows * (core / settings["tile_tap_distance"] + 2)
        core = math.sqrt((area + taps * tap_width * SITE_HEIGHT) / utilization)
    side = round_up(core + 2 * margin, quantum)
    if args.side:
        side = args.side
    core_side = side - 2 * margin
    rows = round(core_side / SITE_HEIGHT)
    taps = rows * (math.floor(core_side / settings["tile_tap_distance"]) + 3)
    tap_area = taps * tap_width * SITE_HEIGHT
    pitch = side + settings["tile_channel"]

    plan = {
        "cells": len(cells),
        "flops": flops,
        "cell_area_um2": round(area, 3),
        "tap_area_um2": round(tap_area, 3),
        "side_um": round(side, 4),
        "core_side_um": round(core_side, 4),
        "rows": rows,
        "utilization": round((area + tap_area) / core_side ** 2, 4),
        "channel_um": settings["tile_channel"],
        "pitch_um": round(pitch, 4),
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=2)
    with open(args.tcl, "w") as handle:
        handle.write(f"set tile_side {plan['side_um']}\n")
    for key, value in plan.items():
        print(f"{key:16s} {value}")


if __name__ == "__main__":
    main()
