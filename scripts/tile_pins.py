#!/usr/bin/env python3
# ============================================================================
# tile_pins.py -- tile pin placement by interface and lane
# ============================================================================

import argparse
import json
import sys

from flowlib import port_bits, read_ports, read_settings, read_tracks


# ============================================================================
# Track allocation
# ============================================================================

class Tracks:
    """Free tracks of one layer along one edge pair, taken nearest first."""

    def __init__(self, offset, pitch, low, high, blocked=()):
        self.offset = offset
        self.pitch = pitch
        first = int((low - offset) // pitch) + 1
        last = int((high - offset) // pitch)
        self.free = {index for index in range(first, last + 1)
                     if not any(start <= self.coordinate(index) <= end for start, end in blocked)}

    def coordinate(self, index):
        return round(self.offset + index * self.pitch, 4)

    def take(self, wanted):
        """The free track nearest to wanted; its neighbours stay empty."""
        if not self.free:
            sys.exit("tile_pins: no free track left")
        index = min(self.free, key=lambda track: (abs(self.coordinate(track) - wanted), track))
        self.free -= {index - 1, index, index + 1}
        return self.coordinate(index)


def spread(count, low, high):
    step = (high - low) / count
    return [low + (index + 0.5) * step for index in range(count)]


# ============================================================================
# Pin plan
# ============================================================================

def strap_intervals(settings, side):
    """M5 strap pairs across the core, widened by the pin clearance and half a pin."""
    margin = settings["tile_core_margin"]
    width = settings["grid_m5_width"]
    spacing = settings["grid_m5_spacing"]
    reach = settings["pin_strap_clearance"] + 0.024
    intervals = []
    center = margin + settings["grid_m5_offset"]
    while center < side - margin:
        intervals.append((center - width / 2 - reach, center + width * 1.5 + spacing + reach))
        center += settings["grid_m5_pitch"]
    return intervals


def plan_pins(bits, settings, tracks, side):
    by_name = {bit: (base, index, direction) for bit, base, index, direction in bits}
    keepout = settings["pin_corner_keepout"]
    middle = side / 2
    placements = []

    def pair_list(source, twin):
        """Bits of source with their twin's bit, ordered by lane."""
        pairs = [(bit, bit.replace(source, twin, 1)) for bit, base, _, _ in bits if base == source]
        for inner, outer in pairs:
            if outer not in by_name:
                sys.exit(f"tile_pins: {inner} has no twin {outer}")
        return pairs

    def lane(bit, width):
        return by_name[bit][1] // (width // 2)

    def width_of(base):
        return sum(1 for _, name, _, _ in bits if name == base)

    # West and east edges: A operands, control, reset, clock and static inputs
    layer = settings["pin_layer_west_east"]
    offset, pitch = tracks[layer]["y"]
    rows = Tracks(offset, pitch, keepout, side - keepout)
    gap = 4 * keepout

    operand = pair_list("a_in_data", "a_out_data")
    width = width_of("a_in_data")
    for lane_index, (low, high) in enumerate([(middle + gap, side - keepout),
                                              (keepout, middle - gap)]):
        group = [pair for pair in operand if lane(pair[0], width) == lane_index]
        for (inner, outer), y in zip(group, reversed(spread(len(group), low, high))):
            y = rows.take(y)
            placements += [(inner, layer, 0.0, y), (outer, layer, side, y)]

    placements.append(("clk", layer, 0.0, rows.take(middle)))
    control = pair_list("a_in_ctrl", "a_out_ctrl") + [("rst_in_n", "rst_out_n")]
    for (inner, outer), y in zip(control, spread(len(control), middle + keepout / 2, middle + gap - keepout)):
        y = rows.take(y)
        placements += [(inner, layer, 0.0, y), (outer, layer, side, y)]
    static = [bit for bit, base, _, _ in bits if base in ("scan_en", "test_mode", "tile_row")]
    for bit, y in zip(static, reversed(spread(len(static), middle - gap + keepout, middle - keepout / 2))):
        placements.append((bit, layer, 0.0, rows.take(y)))

    # North and south edges: B operands, drain and scan chains
    straps = strap_intervals(settings, side)
    columns = {}
    for name in ("pin_layer_operand_b", "pin_layer_drain", "pin_layer_scan"):
        layer = settings[name]
        if layer not in columns:
            offset, pitch = tracks[layer]["x"]
            blocked = straps if layer == "M5" else ()
            columns[layer] = Tracks(offset, pitch, keepout, side - keepout, blocked)

    layer = settings["pin_layer_scan"]
    chains = settings["scan_chains"]
    scan = pair_list("scan_in", "scan_out")
    if len(scan) != chains:
        sys.exit(f"tile_pins: {len(scan)} scan ports for {chains} chains")
    for inner, outer in scan:
        x = columns[layer].take(side * (2 * by_name[inner][1] + 1) / (2 * chains))
        placements += [(inner, layer, x, side), (outer, layer, x, 0.0)]

    halves = [(keepout, middle - keepout), (middle + keepout, side - keepout)]
    for source, twin, setting in (("b_in_data", "b_out_data", "pin_layer_operand_b"),
                                  ("drain_out_data", "drain_in_data", "pin_layer_drain")):
        layer = settings[setting]
        pairs = pair_list(source, twin)
        width = width_of(source)
        for lane_index, (low, high) in enumerate(halves):
            group = [pair for pair in pairs if lane(pair[0], width) == lane_index]
            for (north, south), x in zip(group, spread(len(group), low, high)):
                x = columns[layer].take(x)
                placements += [(north, layer, x, side), (south, layer, x, 0.0)]

    layer = settings["pin_layer_drain"]
    x = columns[layer].take(middle)
    placements += [("drain_out_valid", layer, x, side), ("drain_in_valid", layer, x, 0.0)]

    placed = {name for name, *_ in placements}
    missing = sorted(set(by_name) - placed)
    if missing:
        sys.exit(f"tile_pins: no place for {', '.join(missing)}")
    return placements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--floorplan", required=True, help="outline written by tile_floorplan.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tracks = read_tracks(args.tracks)
    bits = port_bits(read_ports(args.netlist))
    with open(args.floorplan) as handle:
        side = json.load(handle)["side_um"]
    placements = plan_pins(bits, settings, tracks, side)

    with open(args.out, "w") as handle:
        for name, layer, x, y in placements:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.4f} {y:.4f}}} -force_to_die_boundary\n")
    print(f"tile_pins: {len(placements)} pins")


if __name__ == "__main__":
    main()
