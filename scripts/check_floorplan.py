#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py -- placed tile against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

from flowlib import (Def, is_multiple, on_grid, port_bits, read_cell_sizes, read_instances,
                     read_ports, read_settings, read_tracks)


# Targets of the specification
UTILIZATION       = 0.58
PITCH_QUANTUM_Y   = 2.16
PITCH_QUANTUM_X   = 0.432
CHANNEL_MAX       = 10.0
TOP_LAYER         = 6
HOP_LAYERS        = ("M3", "M4", "M5")
SUPPLY_PIN_LAYER  = "M6"
GRID_LAYERS       = {"M1", "M2", "M5", "M6"}
CHAINS            = 4
PLACED_UTIL_MAX   = 0.70
CHAIN_HOP_MAX     = 5.0
ENABLE_FANOUT_MAX = 32
EDGE_TOLERANCE    = 0.1
ROW_HEIGHT        = 0.27

# Edge of each interface, and the twin of each hop pin across the tile
SIDES = [
    (r"a_in_(data|ctrl)\[\d+\]|rst_in_n|clk|scan_en|test_mode|tile_row\[\d+\]", "west"),
    (r"a_out_(data|ctrl)\[\d+\]|rst_out_n", "east"),
    (r"b_in_data\[\d+\]|scan_in\[\d+\]|drain_out_(data\[\d+\]|valid)", "north"),
    (r"b_out_data\[\d+\]|scan_out\[\d+\]|drain_in_(data\[\d+\]|valid)", "south"),
]
TWINS = [("a_in_", "a_out_"), ("rst_in_n", "rst_out_n"), ("b_in_", "b_out_"),
         ("scan_in", "scan_out"), ("drain_out_", "drain_in_")]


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
    return int(match.group(1)) if match else None


def layer_range(text):
    low, high = text.split("-")
    return layer_number(low), layer_number(high)


# ============================================================================
# Outline and utilization
# ============================================================================

def check_outline(checks, design, settings):
    x_low, y_low, x_high, y_high = design.die
    width, height = x_high - x_low, y_high - y_low
    channel = settings["tile_channel"]
    faults = []
    if abs(width - height) > 1e-6:
        faults.append(f"die is {width} x {height} um, not square")
    for name, value in (("side", width), ("pitch", width + channel)):
        for quantum in (PITCH_QUANTUM_Y, PITCH_QUANTUM_X):
            if not is_multiple(value, quantum):
                faults.append(f"{name} {value:.3f} um is no multiple of {quantum} um")
    if channel > CHANNEL_MAX:
        faults.append(f"channel {channel} um is over {CHANNEL_MAX} um")
    checks.result("outline", faults, f"{width:.2f} um square, pitch {width + channel:.2f} um")
    return width


def core_area(design):
    if not design.rows:
        raise ValueError("the DEF has no rows")
    return sum(width * ROW_HEIGHT for *_, width in design.rows)


def check_utilization(checks, design, netlist, sizes, quantum):
    faults = []
    area = 0.0
    for cell in read_instances(netlist):
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", cell)
        area += sizes[twin][0] * sizes[twin][1]
    taps = sum(sizes[cell][0] * sizes[cell][1]
               for cell, *_ in design.components.values() if cell.startswith("TAPCELL"))
    core = core_area(design)
    start = (area + taps) / core
    core_side = core ** 0.5
    lowest = UTILIZATION * ((core_side - quantum) / core_side) ** 2
    if start > UTILIZATION + 1e-3:
        faults.append(f"starting utilization {start:.3f} is over {UTILIZATION}")
    if start < lowest - 1e-3:
        faults.append(f"starting utilization {start:.3f}: a tile {quantum} um smaller would still hold "
                      f"{UTILIZATION}")
    placed = sum(sizes[cell][0] * sizes[cell][1] for cell, *_ in design.components.values()) / core
    if placed > PLACED_UTIL_MAX:
        faults.append(f"placed utilization {placed:.3f} is over {PLACED_UTIL_MAX}")
    unplaced = [name for name, (_, status, *_) in design.components.items() if status == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")

    # The starting figure holds the synthesized logic and the taps. Spare
    # cells join at placement and count in the placed figure only.
    spares = sum(sizes[cell][0] * sizes[cell][1]
                 for name, (cell, *_) in design.components.items() if name.startswith("spare_")) / core
    checks.result("utilization", faults,
                  f"starting {start:.4f} (synthesized logic and taps, spare cells apart), "
                  f"{start + spares:.4f} with the spare cells, placed {placed:.3f}")


# ============================================================================
# Pins
# ============================================================================

def pin_edge(x, y, side):
    for edge, distance in (("west", x), ("east", side - x), ("south", y), ("north", side - y)):
        if distance < EDGE_TOLERANCE:
            return edge
    return None


def check_pins(checks, design, netlist, settings, tracks, side):
    ports = {bit for bit, *_ in port_bits(read_ports(netlist))}
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    faults = []

    # Every port placed on its edge, on a hop layer and a track
    for name in sorted(ports - set(signal)):
        faults.append(f"{name} has no pin")
    for name in sorted(set(signal) - ports):
        faults.append(f"{name} is a pin but no port of the netlist")
    places = {}
    for name, pin in signal.items():
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, x, y = pin["shapes"][0]
        places[name] = (layer, x, y)
        edge = pin_edge(x, y, side)
        wanted = next((want for pattern, want in SIDES if re.fullmatch(pattern, name)), None)
        if wanted is None:
            faults.append(f"{name} belongs to no interface")
        elif edge != wanted:
            faults.append(f"{name} is on the {edge} edge, not the {wanted}")
        if layer not in HOP_LAYERS:
            faults.append(f"{name} is on {layer}, outside {HOP_LAYERS[0]} to {HOP_LAYERS[-1]}")
            continue
        axis = "y" if edge in ("west", "east") else "x"
        offset, pitch = tracks[layer][axis]
        if not on_grid(y if axis == "y" else x, offset, pitch):
            faults.append(f"{name} at {x:.3f}, {y:.3f} is off the {layer} track")
    checks.result("pin sides", faults, f"{len(places)} pins on their edges and tracks")

    # In and out pins of each hop on one layer and track
    faults = []
    pairs = 0
    for name, (layer, x, y) in places.items():
        twin_name = None
        for source, twin in TWINS:
            if name.startswith(source):
                twin_name = twin + name[len(source):]
        if twin_name is None:
            continue
        pairs += 1
        if twin_name not in places:
            faults.append(f"{name} has no twin {twin_name}")
            continue
        twin_layer, twin_x, twin_y = places[twin_name]
        across_y = pin_edge(x, y, side) in ("west", "east")
        if twin_layer != layer:
            faults.append(f"{name} on {layer}, {twin_name} on {twin_layer}")
        elif abs((y - twin_y) if across_y else (x - twin_x)) > 1e-4:
            faults.append(f"{name} and {twin_name} are on different tracks")
    checks.result("pin pairs", faults, f"{pairs} pins face their twins")

    # Clock in the middle of the west edge
    faults = []
    if "clk" in places:
        layer, x, y = places["clk"]
        pitch = tracks[layer]["y"][1]
        if abs(y - side / 2) > 2 * pitch:
            faults.append(f"clk at y = {y:.3f} um, not at the middle {side / 2:.3f} um")
    else:
        faults.append("clk has no pin")
    checks.result("clock pin", faults, "middle of the west edge")
    return places


def check_keepouts(checks, design, places, settings, side):
    faults = []
    keepout = settings["pin_corner_keepout"] - 0.1
    for name, (layer, x, y) in places.items():
        along = y if pin_edge(x, y, side) in ("west", "east") else x
        if along < keepout or along > side - keepout:
            faults.append(f"{name} lies within {keepout:.2f} um of a corner")
    for name, (layer, x, y) in places.items():
        if layer != "M5":
            continue
        for start, end in design.stripes.get("M5", []):
            if start - settings["pin_strap_clearance"] + 1e-4 < x < end + settings["pin_strap_clearance"] - 1e-4:
                faults.append(f"{name} at x = {x:.3f} um lies on an M5 strap ({start:.3f} to {end:.3f})")
    if design.blockages.strip():
        faults.append("the design holds blockages that the flow does not set")
    if not design.stripes.get("M5"):
        faults.append("no M5 straps found")
    checks.result("keep-outs", faults, "corners and straps clear of pins")


# ============================================================================
# Orientation and layers
# ============================================================================

def check_orientation(checks, design):
    rows = {round(y, 4): orient for _, _, _, y, orient, _ in design.rows}
    faults = []
    for name, (cell, status, x, y, orient) in design.components.items():
        if status == "UNPLACED":
            continue
        row = rows.get(round(y, 4))
        if cell.startswith("TAPCELL"):
            continue
        if row is None:
            faults.append(f"{name} at y = {y} sits on no row")
        elif orient != row:
            faults.append(f"{name} is {orient} in a {row} row")
    macros = [name for name, (cell, *_) in design.components.items() if not cell.endswith(("_R", "_L", "_SL"))]
    for name in macros:
        faults.append(f"{name} is no standard cell of the kit")
    checks.result("orientation", faults, "every cell in its row's orientation, no macros")


def check_layers(checks, design, settings):
    faults = []
    for key in ("route_signal_layers", "route_clock_layers"):
        low, high = layer_range(settings[key])
        if low is None or high is None or low < 1 or high > TOP_LAYER:
            faults.append(f"{key} = {settings[key]} leaves M1 to M{TOP_LAYER}")
    for key in ("pin_layer_west_east", "pin_layer_operand_b", "pin_layer_drain", "pin_layer_scan"):
        if settings[key] not in HOP_LAYERS:
            faults.append(f"{key} = {settings[key]} is no hop layer")
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, *_ in pin["shapes"]}
            if not pin["shapes"] or layers != {SUPPLY_PIN_LAYER}:
                faults.append(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
    extra = design.special_layers - GRID_LAYERS
    if extra:
        faults.append(f"grid wires on {sorted(extra)}")
    high = [layer for layer in design.signal_layers if layer_number(layer) > TOP_LAYER]
    if high:
        faults.append(f"signal wires on {sorted(high)}")
    supplies = {pin["net"] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")}
    if supplies != {"VDD", "VSS"}:
        faults.append(f"supply pins {sorted(supplies)}")
    checks.result("routing layers", faults, f"signals {settings['route_signal_layers']}, supply pins on "
                  f"{SUPPLY_PIN_LAYER}")


# ============================================================================
# Scan chains
# ============================================================================

def check_chains(checks, design, settings):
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
        """Scan inputs and scan outputs behind a net, through buffers and inverters."""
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
                    front.extend(net for out, net in pins_of[inst].items() if out == "Y")
        return stops

    # Spare flops stand off the chains, their inputs tied in their islands
    flops = {name for name, cell in cell_of.items() if cell.startswith("SDFH") and not name.startswith("spare_")}
    plain = [name for name, cell in cell_of.items() if re.match(r"(DFF|DHL|DLL|SDFL)", cell)]
    for name in plain:
        faults.append(f"{name} ({cell_of[name]}) is no scan flop")

    chained = set()
    lengths = []
    for chain in range(settings["scan_chains"]):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in port_net or end not in port_net:
            faults.append(f"chain {chain} has no ports")
            continue
        net, members, ended = port_net[start], [], False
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
                faults.append(f"chain {chain} runs into {inst} a second time or off a scan flop")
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
    if settings["scan_chains"] != CHAINS:
        faults.append(f"{settings['scan_chains']} chains set, {CHAINS} wanted")
    missing = flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1 + max(lengths) // 50:
        faults.append(f"chain lengths {lengths} are unbalanced")

    # Scan enable through a buffer tree
    fanout_limit = ENABLE_FANOUT_MAX
    tree, front, enables = set(), [port_net.get("scan_en")], 0
    while front:
        net = front.pop()
        if net is None or net in tree:
            continue
        tree.add(net)
        loads = [(inst, pin) for inst, pin in sinks[net] if inst != "PIN"]
        if len(loads) > fanout_limit:
            faults.append(f"scan enable net {net} has {len(loads)} loads, over {fanout_limit}")
        for inst, pin in loads:
            if pin == "SE":
                enables += 1
            elif repeater(inst):
                front.extend(net for out, net in pins_of[inst].items() if out == "Y")
            else:
                faults.append(f"scan enable reaches {inst}/{pin} ({cell_of[inst]})")
    if enables != len(flops):
        faults.append(f"scan enable reaches {enables} of {len(flops)} scan flops")
    checks.result("scan chains", faults, f"{len(lengths)} chains of {lengths} flops, enable tree of "
                  f"{len(tree)} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    checks = Checks()
    try:
        settings = read_settings(args.settings)
        tracks = read_tracks(args.tracks)
        sizes = read_cell_sizes(args.lef)
        design = Def(args.def_file)
        side = check_outline(checks, design, settings)
        check_utilization(checks, design, args.netlist, sizes, settings["tile_side_quantum"])
        places = check_pins(checks, design, args.netlist, settings, tracks, side)
        check_keepouts(checks, design, places, settings, side)
        check_orientation(checks, design)
        check_layers(checks, design, settings)
        check_chains(checks, design, settings)
    except Exception as error:
        print(f"FAIL check_floorplan could not run: {type(error).__name__}: {error}")
        return 1
    print(f"check_floorplan: {'FAIL' if checks.failed else 'PASS'}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
