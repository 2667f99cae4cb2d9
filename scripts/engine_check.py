#!/usr/bin/env python3
# ============================================================================
# engine_check.py -- placed or routed engine against floorplan targets
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from flowlib import Def, is_multiple, on_grid, read_settings, read_tracks
from engine_pins import read_pin_centres


# Targets of the specification
PITCH_QUANTUM_Y  = 2.16
PITCH_QUANTUM_X  = 0.432
CHANNEL_MAX      = 10.0
TILES            = 16
HOP_LAYERS       = ("M3", "M4", "M5")
TOP_SIGNAL_LAYER = 7
GRID_LAYERS      = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
SRAM_ORIENTS     = ("N", "FN")
PLACED_UTIL_MAX  = 0.70
CHAINS           = (16, 17, 18, 19)
CHAIN_HOP_MAX    = 5.0
ENABLE_FANOUT_MAX = 32
EDGE_TOLERANCE   = 0.1

# Edge of each top interface
SIDES = [
    (r"clk", "south"),
    (r"rst_n|scan_en|test_mode|cmd_.*|rsp_.*|a_valid|a_ready|a_data\[\d+\]", "west"),
    (r"b_valid|b_ready|b_data\[\d+\]", "north"),
    (r"wr_.*", "east"),
]

# Hop pins that face each other across a channel: (out, in, neighbour step)
HOPS = [("a_out_data", "a_in_data", (0, 1)), ("a_out_ctrl", "a_in_ctrl", (0, 1)),
        ("rst_out_n", "rst_in_n", (0, 1)), ("b_out_data", "b_in_data", (1, 0)),
        ("scan_out", "scan_in", (1, 0)), ("drain_out_data", "drain_in_data", (-1, 0)),
        ("drain_out_valid", "drain_in_valid", (-1, 0))]


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:10]:
                print(f"     {fault}")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


# ============================================================================
# Outline, macros and rows
# ============================================================================

def check_macros(checks, design, plan, sram_size):
    faults = []
    die = design.die
    if any(abs(a - b) > 1e-4 for a, b in zip(die, plan["die"])):
        faults.append(f"die {die} differs from the plan {plan['die']}")
    pitch_x, pitch_y = plan["pitch"]
    tile_width, tile_height = plan["tile_size"]
    if not is_multiple(pitch_x, PITCH_QUANTUM_X) or not is_multiple(pitch_y, PITCH_QUANTUM_Y):
        faults.append(f"tile pitch {pitch_x} x {pitch_y} um is off the {PITCH_QUANTUM_X} x {PITCH_QUANTUM_Y} grid")
    for channel in (pitch_x - tile_width, pitch_y - tile_height):
        if channel > CHANNEL_MAX:
            faults.append(f"channel {channel:.2f} um is over {CHANNEL_MAX} um")

    tiles = {name: data for name, data in design.components.items() if data[0] == "gemm_tile"}
    if len(tiles) != TILES:
        faults.append(f"{len(tiles)} tiles, {TILES} wanted")
    rows = 1 + max(place["row"] for place in plan["tiles"].values())
    array_x1, array_y1 = plan["array"][:2]
    for name, (cell, status, x, y, orient) in tiles.items():
        match = re.fullmatch(r"u_tile_(\d+)_(\d+)", name)
        if not match:
            faults.append(f"tile {name} is not named u_tile_R_C")
            continue
        row, column = int(match.group(1)), int(match.group(2))
        want_x = array_x1 + column * pitch_x
        want_y = array_y1 + (rows - 1 - row) * pitch_y
        if abs(x - want_x) > 1e-4 or abs(y - want_y) > 1e-4:
            faults.append(f"{name} at {x}, {y}, not at row {row} column {column} ({want_x:.3f}, {want_y:.3f})")
        if orient != "N":
            faults.append(f"{name} is {orient}, not R0")
        if status not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"{name} is {status}")

    srams = {name: data for name, data in design.components.items() if data[0] == "fakeram7_256x32"}
    if len(srams) != 1:
        faults.append(f"{len(srams)} SRAMs, 1 wanted")
    for name, (cell, status, x, y, orient) in srams.items():
        width, height = sram_size
        if orient not in SRAM_ORIENTS:
            faults.append(f"SRAM {name} is {orient}, not R0 or MY")
        if y + height < die[3] - plan["core"][1] - 2.0 - 1e-4 and y < plan["array"][3]:
            faults.append(f"SRAM {name} lies outside the north arm")
        if x > plan["array"][0] + 20.0:
            faults.append(f"SRAM {name} at x = {x} is not at the north-west corner")
    checks.result("macros", faults, f"{len(tiles)} tiles R0 at a {pitch_x} um pitch, SRAM at the north-west corner")
    return tiles


def check_rows(checks, design, plan, sizes):
    """No rows over the array but the islands in the vertical channels, and a bounded utilization."""
    faults = []
    array_x1, array_y1, array_x2, array_y2 = plan["array"]
    tiles = [(x, y, x + plan["tile_size"][0], y + plan["tile_size"][1])
             for cell, status, x, y, orient in design.components.values() if cell == "gemm_tile"]
    island_rows = 0
    for name, site, x, y, orient, width in design.rows:
        top = y + 0.27
        inside = x + width > array_x1 + 1e-4 and x < array_x2 - 1e-4 and y >= array_y1 - 1e-4 and top <= array_y2 + 1e-4
        if not inside:
            continue
        over_column = any(x < tx2 - 1e-4 and x + width > tx1 + 1e-4 for tx1, _, tx2, _ in tiles)
        if over_column:
            faults.append(f"row {name} at {x:.3f}, {y:.3f} lies in a horizontal channel or over a tile")
        else:
            island_rows += 1
    for cell_name, (cell, status, x, y, orient) in design.components.items():
        if cell in ("gemm_tile", "fakeram7_256x32") or status == "UNPLACED":
            continue
        width = sizes.get(cell, (0.0, 0.0))[0]
        for tx1, ty1, tx2, ty2 in tiles:
            if x + width > tx1 + 1e-4 and x < tx2 - 1e-4 and y + 0.27 > ty1 + 1e-4 and y < ty2 - 1e-4:
                faults.append(f"{cell_name} overlaps a tile")
    row_area = sum(width * 0.27 for *_, width in design.rows)
    cell_area = sum(sizes[cell][0] * sizes[cell][1] for cell, *_ in design.components.values()
                    if cell not in ("gemm_tile", "fakeram7_256x32") and not re.match(r"FILLER|DECAP", cell))
    utilization = cell_area / row_area
    if utilization > PLACED_UTIL_MAX:
        faults.append(f"placed utilization {utilization:.3f} is over {PLACED_UTIL_MAX}")
    unplaced = [name for name, data in design.components.items() if data[1] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    checks.result("rows and channels", faults, f"channels free but {island_rows} island rows, "
                  f"placed utilization {utilization:.3f}")


# ============================================================================
# Pins
# ============================================================================

def pin_edge(x, y, width, height):
    for edge, distance in (("west", x), ("east", width - x), ("south", y), ("north", height - y)):
        if distance < EDGE_TOLERANCE:
            return edge
    return None


def check_top_pins(checks, design, plan, tracks):
    faults = []
    _, _, width, height = plan["die"]
    array_x1, array_y1, array_x2, array_y2 = plan["array"]
    pitch_x, pitch_y = plan["pitch"]
    tile_width, tile_height = plan["tile_size"]
    places = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, x, y = pin["shapes"][0]
        places[name] = (layer, x, y)
        edge = pin_edge(x, y, width, height)
        axis = "y" if edge in ("west", "east") else "x"
        if layer_number(layer) > TOP_SIGNAL_LAYER or edge is None:
            faults.append(f"{name} on {layer} at {x:.3f}, {y:.3f} is off the edges or the signal layers")
            continue
        offset, track_pitch = tracks[layer][axis]
        if not on_grid(y if axis == "y" else x, offset, track_pitch):
            faults.append(f"{name} is off the {layer} track")

        # Interface edge, and the operand bytes facing their tile
        wanted = next((want for pattern, want in SIDES if re.fullmatch(pattern, name)), None)
        chain = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if chain:
            index = int(chain.group(2))
            wanted = "west" if index in CHAINS else ("north" if chain.group(1) == "in" else "south")
            if wanted != "west":
                column = index // 4
                low = array_x1 + column * pitch_x
                if not low <= x <= low + tile_width:
                    faults.append(f"{name} at x = {x:.3f} is not above or below tile column {column}")
        if wanted is None:
            faults.append(f"{name} belongs to no interface")
        elif edge != wanted:
            faults.append(f"{name} is on the {edge} edge, not the {wanted}")
        operand = re.fullmatch(r"([ab])_data\[(\d+)\]", name)
        if operand:
            group = int(operand.group(2)) // 128
            if operand.group(1) == "a":
                top = array_y2 - group * pitch_y
                if not top - tile_height <= y <= top:
                    faults.append(f"{name} at y = {y:.3f} does not face tile row {group}")
            else:
                low = array_x1 + group * pitch_x
                if not low <= x <= low + tile_width:
                    faults.append(f"{name} at x = {x:.3f} does not face tile column {group}")
        if name.startswith("wr_") and y < array_y2:
            faults.append(f"{name} at y = {y:.3f} lies south of the north arm")
        if name == "clk" and x < array_x2:
            faults.append(f"clk at x = {x:.3f} is not at the east corner")
    checks.result("pin sides", faults, f"{len(places)} pins on their edges and tracks")


def check_hops(checks, tiles, tile_pins, tracks):
    faults = []
    pairs = 0
    places = {}
    for name, (cell, status, x, y, orient) in tiles.items():
        row, column = (int(value) for value in re.fullmatch(r"u_tile_(\d+)_(\d+)", name).groups())
        places[(row, column)] = (x, y)
    for (row, column), (x, y) in places.items():
        for out_name, in_name, (step_row, step_column) in HOPS:
            neighbour = places.get((row + step_row, column + step_column))
            if neighbour is None:
                continue
            for pin, (layer, px, py) in tile_pins.items():
                if not re.fullmatch(rf"{out_name}(\[\d+\])?", pin):
                    continue
                twin = in_name + pin[len(out_name):]
                twin_layer, tx, ty = tile_pins[twin]
                pairs += 1
                a = (x + px, y + py)
                b = (neighbour[0] + tx, neighbour[1] + ty)
                across_y = step_column != 0
                if layer != twin_layer or layer not in HOP_LAYERS:
                    faults.append(f"{pin} of tile {row}_{column} on {layer}, its twin on {twin_layer}")
                elif abs((a[1] - b[1]) if across_y else (a[0] - b[0])) > 1e-4:
                    faults.append(f"{pin} of tile {row}_{column} and its twin are on different tracks")
                else:
                    offset, pitch = tracks[layer]["y" if across_y else "x"]
                    if not on_grid(a[1] if across_y else a[0], offset, pitch):
                        faults.append(f"{pin} of tile {row}_{column} is off the top's {layer} track")
    checks.result("hop pins", faults, f"{pairs} tile-to-tile pin pairs on one layer and track")
    return pairs


# ============================================================================
# Layers and scan
# ============================================================================

def check_layers(checks, design, settings):
    faults = []
    for key in ("route_signal_layers", "route_clock_layers"):
        high = layer_number(settings[key].split("-")[1])
        if high > TOP_SIGNAL_LAYER:
            faults.append(f"{key} = {settings[key]} goes above M{TOP_SIGNAL_LAYER}")
    extra = design.special_layers - GRID_LAYERS
    if extra:
        faults.append(f"grid wires on {sorted(extra)}")
    if not {"M7", "M8", "M9"} <= design.special_layers:
        faults.append(f"grid has no M7, M8 and M9 straps: {sorted(design.special_layers)}")
    high = [layer for layer in design.signal_layers if layer_number(layer) > TOP_SIGNAL_LAYER]
    if high:
        faults.append(f"signal wires on {sorted(high)}")
    checks.result("layers", faults, f"signals up to M{TOP_SIGNAL_LAYER}, grid on {sorted(design.special_layers)}")


def check_chains(checks, design):
    faults = []
    pins_of = defaultdict(dict)
    sinks = defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst][pin] = net
            sinks[net].append((inst, pin))
    cell_of = {name: cell for name, (cell, *_) in design.components.items()}
    place_of = {name: (x, y) for name, (_, _, x, y, _) in design.components.items()}
    port_net = {name: pin["net"] for name, pin in design.pins.items()}

    def repeater(inst):
        return re.match(r"(BUF|INV|HB)", cell_of.get(inst, "")) is not None

    def next_stops(net):
        stops, front, seen = [], [net], set()
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                elif pin == "SI":
                    stops.append((inst, "SI"))
                elif repeater(inst):
                    front.extend(out_net for out, out_net in pins_of[inst].items() if out == "Y")
        return stops

    # Spare flops stand off the chains, their inputs tied in their islands
    flops = {name for name, cell in cell_of.items() if cell.startswith("SDFH") and not name.startswith("spare_")}
    for name, cell in cell_of.items():
        if re.match(r"(DFF|DHL|DLL|SDFL)", cell):
            faults.append(f"{name} ({cell}) is no scan flop")
    chained, lengths = set(), []
    for chain in CHAINS:
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net, members, ended = port_net.get(start), [], False
        if net is None or end not in port_net:
            faults.append(f"chain {chain} has no ports")
            continue
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"chain {chain} forks or breaks after {len(members)} flops: {stops[:3]}")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                ended = pin == end
                if not ended:
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in chained or inst not in flops:
                faults.append(f"chain {chain} runs into {inst} twice or off a scan flop")
                break
            chained.add(inst)
            members.append(inst)
            net = pins_of[inst].get("QN")
            if net is None:
                faults.append(f"chain {chain} stops at {inst}, whose QN is open")
                break
        if ended:
            lengths.append(len(members))
            hops = [abs(place_of[a][0] - place_of[b][0]) + abs(place_of[a][1] - place_of[b][1])
                    for a, b in zip(members, members[1:])]
            if hops and sum(hops) / len(hops) > CHAIN_HOP_MAX:
                faults.append(f"chain {chain} averages {sum(hops) / len(hops):.1f} um a hop, over {CHAIN_HOP_MAX}")
    missing = flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1 + max(lengths) // 50:
        faults.append(f"chain lengths {lengths} are unbalanced")

    # Scan enable through a buffer tree to every flop and tile
    tree, front, enables, tiles = set(), [port_net.get("scan_en")], 0, 0
    while front:
        net = front.pop()
        if net is None or net in tree:
            continue
        tree.add(net)
        loads = [(inst, pin) for inst, pin in sinks[net] if inst != "PIN"]
        if len(loads) > ENABLE_FANOUT_MAX:
            faults.append(f"scan enable net {net} has {len(loads)} loads, over {ENABLE_FANOUT_MAX}")
        for inst, pin in loads:
            if pin == "SE":
                enables += 1
            elif pin == "scan_en" and cell_of.get(inst) == "gemm_tile":
                tiles += 1
            elif repeater(inst):
                front.extend(out_net for out, out_net in pins_of[inst].items() if out == "Y")
            else:
                faults.append(f"scan enable reaches {inst}/{pin} ({cell_of.get(inst)})")
    if enables != len(flops):
        faults.append(f"scan enable reaches {enables} of {len(flops)} scan flops")
    if tiles != TILES:
        faults.append(f"scan enable reaches {tiles} of {TILES} tiles")
    checks.result("scan chains", faults, f"chains {list(CHAINS)} of {lengths} flops, enable tree of "
                  f"{len(tree)} nets")


def check_hop_wires(checks, path, tracks, pairs):
    """Each tile-to-tile net of a routed DEF is one straight wire on a hop layer and track."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    faults = []
    hops = 0
    for record in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head, _, wiring = rest.partition("+ ROUTED")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if len(connections) < 2 or not all(re.fullmatch(r"u_tile_\d+_\d+", inst) for inst, _ in connections):
            continue
        hops += 1
        segments = re.findall(r"(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)", wiring)
        layers = {layer for layer, *_ in segments}
        if not wiring:
            faults.append(f"hop net {name} is not routed")
        elif len(segments) != 1 or layers - set(HOP_LAYERS) or re.search(r"\bVIA|via\d", wiring):
            faults.append(f"hop net {name} is not one straight wire on a hop layer: {sorted(layers)}")
        else:
            layer, x1, y1, x2, y2 = segments[0]
            x1, y1 = int(x1) / units, int(y1) / units
            along_x = x2 != "*" and y2 == "*"
            across = y1 if along_x else x1
            offset, pitch = tracks[layer]["y" if along_x else "x"]
            if not on_grid(across, offset, pitch):
                faults.append(f"hop net {name} runs off the {layer} tracks at {across:.3f}")
    if not hops:
        faults.append("no tile-to-tile nets found")
    elif hops != pairs:
        faults.append(f"{hops} tile-to-tile nets for {pairs} hop pin pairs: the others carry cells")
    checks.result("hop wires", faults, f"{hops} tile-to-tile nets, each one straight wire on its pins' layer and track")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="plan written by engine_floorplan.py")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEFs")
    args = parser.parse_args()

    checks = Checks()
    try:
        from flowlib import read_cell_sizes
        settings = read_settings(args.settings)
        tracks = read_tracks(args.tracks)
        sizes = read_cell_sizes(args.lef + [args.tile_lef])
        with open(args.floorplan) as handle:
            plan = json.load(handle)
        design = Def(args.def_file)
        tile_pins = read_pin_centres(args.tile_lef, "gemm_tile")
        tiles = check_macros(checks, design, plan, sizes["fakeram7_256x32"])
        check_rows(checks, design, plan, sizes)
        check_top_pins(checks, design, plan, tracks)
        pairs = check_hops(checks, tiles, tile_pins, tracks)
        check_layers(checks, design, settings)
        check_chains(checks, design)
        if design.signal_layers:
            check_hop_wires(checks, args.def_file, tracks, pairs)
    except Exception as error:
        print(f"FAIL engine_check could not run: {type(error).__name__}: {error}")
        return 1
    print(f"engine_check: {'FAIL' if checks.failed else 'PASS'}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
