#!/usr/bin/env python3
# ============================================================================
# engine_floorplan.py -- engine die, tile array and SRAM places
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from flowlib import is_multiple, read_cell_sizes, read_settings


def find_macros(netlist, cell):
    """Instance names of one macro in a flat netlist, escapes removed."""
    text = Path(netlist).read_text()
    names = re.findall(rf"^\s*{cell}\s+(\\\S+|[\w$.\[\]]+)\s*\(", text, re.M)
    return [name[1:] if name.startswith("\\") else name for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="tile and SRAM abstracts")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_cell_sizes(args.lef)
    quantum_x, quantum_y = settings["engine_pitch_x"], settings["engine_pitch_y"]
    faults = []

    # ========================================================================
    # Tile array
    # ========================================================================

    tile_width, tile_height = sizes["gemm_tile"]
    channel = settings["engine_channel"]
    pitch_x, pitch_y = tile_width + channel, tile_height + channel
    if not is_multiple(pitch_x, quantum_x):
        faults.append(f"tile pitch {pitch_x:.3f} um in x is no multiple of {quantum_x} um")
    if not is_multiple(pitch_y, quantum_y):
        faults.append(f"tile pitch {pitch_y:.3f} um in y is no multiple of {quantum_y} um")
    rows, columns = settings["engine_tile_rows"], settings["engine_tile_columns"]
    array_width = columns * tile_width + (columns - 1) * channel
    array_height = rows * tile_height + (rows - 1) * channel

    # ========================================================================
    # Die: west arm, array and east margin; south margin, array and north arm
    # ========================================================================

    west, east = settings["engine_west_arm"], settings["engine_east_margin"]
    south, north = settings["engine_south_margin"], settings["engine_north_arm"]
    die_width = west + array_width + east
    die_height = south + array_height + north
    for name, value, quantum in (("west arm", west, quantum_x), ("die width", die_width, quantum_x),
                                 ("south margin", south, quantum_y), ("die height", die_height, quantum_y)):
        if not is_multiple(value, quantum):
            faults.append(f"{name} {value:.3f} um is no multiple of {quantum} um")
    margin = settings["engine_core_margin"]

    tiles = {}
    for name in find_macros(args.netlist, "gemm_tile"):
        match = re.fullmatch(r"u_tile_(\d+)_(\d+)", name)
        if not match:
            faults.append(f"tile instance {name} is not named u_tile_R_C")
            continue
        row, column = int(match.group(1)), int(match.group(2))
        x = west + column * pitch_x
        y = south + (rows - 1 - row) * pitch_y
        tiles[name] = {"row": row, "column": column, "x": round(x, 4), "y": round(y, 4), "orient": "R0"}
    if len(tiles) != rows * columns:
        faults.append(f"{len(tiles)} tiles found, {rows * columns} wanted")

    # ========================================================================
    # SRAM at the north-west corner, pins towards the output path
    # ========================================================================

    srams = {}
    for name in find_macros(args.netlist, "fakeram7_256x32"):
        width, height = sizes["fakeram7_256x32"]
        top = die_height - margin
        y = south + array_height
        if y + height > top:
            faults.append(f"SRAM of {height} um does not fit in the north arm")
        srams[name] = {"x": settings["engine_sram_x"], "y": round(y, 4),
                       "orient": settings["engine_sram_orient"], "width": width, "height": height}
    if len(srams) != 1:
        faults.append(f"{len(srams)} SRAMs found, 1 wanted")

    if faults:
        for fault in faults:
            print(f"engine_floorplan: {fault}")
        return 1

    plan = {
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [margin, margin, round(die_width - margin, 4), round(die_height - margin, 4)],
        "tile_size": [tile_width, tile_height],
        "pitch": [round(pitch_x, 4), round(pitch_y, 4)],
        "array": [west, south, round(west + array_width, 4), round(south + array_height, 4)],
        "tiles": tiles,
        "srams": srams,
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=2)

    with open(args.tcl, "w") as handle:
        handle.write(f"set die_area  {{{' '.join(str(value) for value in plan['die'])}}}\n")
        handle.write(f"set core_area {{{' '.join(str(value) for value in plan['core'])}}}\n")
        handle.write(f"set array_box {{{' '.join(str(value) for value in plan['array'])}}}\n")
        handle.write("set macro_places {\n")
        for name, place in sorted(tiles.items()) + sorted(srams.items()):
            handle.write(f"  {{{name}}} {{{place['x']} {place['y']} {place['orient']}}}\n")
        handle.write("}\n")

    print(f"die    {die_width:.3f} x {die_height:.3f} um")
    print(f"pitch  {pitch_x:.3f} x {pitch_y:.3f} um, array {array_width:.3f} x {array_height:.3f} um")
    print(f"tiles  {len(tiles)}, SRAM {', '.join(srams)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
