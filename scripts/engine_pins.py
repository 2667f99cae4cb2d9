#!/usr/bin/env python3
# ============================================================================
# engine_pins.py -- engine pin placement by interface and tile
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from flowlib import port_bits, read_ports, read_settings, read_tracks


# ============================================================================
# Tile abstract
# ============================================================================

def read_pin_centres(lef, macro):
    """Layer and centre of the first shape of each signal pin of one LEF macro."""
    text = Path(lef).read_text()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.M | re.S)
    if not body:
        raise SystemExit(f"engine_pins: no macro {macro} in {lef}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$", body.group(1), re.M):
        name = match.group(1)
        end = body.group(1).index(f"END {name}", match.end())
        pin = body.group(1)[match.end():end]
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)
        if not shape:
            raise SystemExit(f"engine_pins: pin {name} of {macro} has no shape")
        layer, x1, y1, x2, y2 = shape.groups()
        pins[name] = (layer, (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
    return pins


# ============================================================================
# Track allocation
# ============================================================================

class Tracks:
    """Free tracks of one layer along one edge, taken nearest first."""

    def __init__(self, offset, pitch, low, high, blocked=(), gap=1):
        self.offset = offset
        self.pitch = pitch
        self.gap = gap
        first = int((low - offset) // pitch) + 1
        last = int((high - offset) // pitch)
        self.free = {index for index in range(first, last + 1)
                     if not any(start <= self.coordinate(index) <= end for start, end in blocked)}

    def coordinate(self, index):
        return round(self.offset + index * self.pitch, 4)

    def take(self, wanted, name, low=None, high=None):
        """The free track nearest to wanted, within low and high if given."""
        free = [track for track in self.free
                if (low is None or self.coordinate(track) >= low) and (high is None or self.coordinate(track) <= high)]
        if not free:
            sys.exit(f"engine_pins: no free track left for {name}")
        index = min(free, key=lambda track: (abs(self.coordinate(track) - wanted), track))
        self.free -= set(range(index - self.gap, index + self.gap + 1))
        return self.coordinate(index)

    def take_exact(self, wanted, name):
        """The track at wanted, which the tile's own pin sets."""
        index = round((wanted - self.offset) / self.pitch)
        if abs(self.coordinate(index) - wanted) > 1e-4 or index not in self.free:
            return None
        self.free -= set(range(index - self.gap, index + self.gap + 1))
        return self.coordinate(index)


def straps(settings, layer, start, end):
    """Supply strap pairs of one layer of the grid, widened by the pin clearance."""
    key = f"grid_{layer.lower()}"
    width = settings[f"{key}_width"]
    spacing = settings[f"{key}_spacing"]
    reach = settings["pin_strap_clearance"] + 0.024
    intervals = []
    centre = start + settings[f"{key}_offset"]
    while centre < end:
        intervals.append((centre - width / 2 - reach, centre + width * 1.5 + spacing + reach))
        centre += settings[f"{key}_pitch"]
    return intervals


def spread(count, low, high):
    step = (high - low) / count
    return [low + (index + 0.5) * step for index in range(count)]


# ============================================================================
# Pin plan
# ============================================================================

def plan_pins(bits, settings, tracks, plan, tile_pins):
    names = {bit for bit, *_ in bits}
    by_base = {}
    for bit, base, index, _ in bits:
        by_base.setdefault(base, []).append((bit, index))
    _, _, width, height = plan["die"]
    core_x1, core_y1, core_x2, core_y2 = plan["core"]
    array_x1, array_y1, array_x2, array_y2 = plan["array"]
    keepout = settings["pin_corner_keepout"]
    tiles = {(tile["row"], tile["column"]): tile for tile in plan["tiles"].values()}
    tile_size = plan["tile_size"]
    rows = 1 + max(row for row, _ in tiles)
    columns = 1 + max(column for _, column in tiles)
    placements = []
    exact = []

    def tile_pin(row, column, pin, axis):
        layer, x, y = tile_pins[pin]
        tile = tiles[(row, column)]
        return layer, round(tile[axis] + (x if axis == "x" else y), 4)

    def facing(allocator, wanted, bit, low, high):
        """The track of the tile's own pin, else the nearest free one facing the tile."""
        place = allocator.take_exact(wanted, bit)
        if place is not None:
            exact.append(bit)
            return place
        return allocator.take(wanted, bit, low, high)

    # West edge: A rows facing their tile row, then command, responses,
    # reset and test controls beside the SRAM in the north arm
    layer = settings["pin_layer_west"]
    offset, pitch = tracks[layer]["y"]
    west = Tracks(offset, pitch, keepout, height - keepout)
    a_width = len(by_base["a_data"]) // rows
    for bit, index in by_base["a_data"]:
        row, lane_bit = divmod(index, a_width)
        _, y = tile_pin(row, 0, f"a_in_data[{lane_bit}]", "y")
        tile = tiles[(row, 0)]
        placements.append((bit, layer, 0.0, facing(west, y, bit, tile["y"], tile["y"] + tile_size[1])))
    _, control_y = tile_pin(0, 0, "a_in_ctrl[0]", "y")
    for bit in ("a_valid", "a_ready"):
        placements.append((bit, layer, 0.0, west.take(control_y, bit)))

    first_chain = settings["scan_first_chain"]
    own_chains = [f"scan_in[{chain}]" for chain in range(first_chain, first_chain + settings["scan_chains"])]
    own_chains += [name.replace("scan_in", "scan_out") for name in own_chains]
    group = ["rst_n", "scan_en", "test_mode"] + own_chains
    group += ["cmd_valid"] + [bit for bit, _ in by_base["cmd_data"]] + ["cmd_ready"]
    group += ["rsp_valid"] + [bit for bit, _ in by_base["rsp_data"]] + ["rsp_ready"]
    for bit, y in zip(group, reversed(spread(len(group), array_y2 + keepout, core_y2 - keepout))):
        placements.append((bit, layer, 0.0, west.take(y, bit)))

    # North edge: B columns and array chains facing their tile column. The
    # SRAM's own M5 straps lie below the edge, so no pin stands above it.
    layer = settings["pin_layer_north"]
    offset, pitch = tracks[layer]["x"]
    halo = settings["engine_sram_halo"]
    above_sram = [(sram["x"] - halo, sram["x"] + sram["width"] + halo) for sram in plan["srams"].values()]
    north = Tracks(offset, pitch, keepout, width - keepout,
                   straps(settings, layer, core_x1, core_x2) + above_sram)
    b_width = len(by_base["b_data"]) // columns
    for bit, index in by_base["b_data"]:
        column, lane_bit = divmod(index, b_width)
        _, x = tile_pin(0, column, f"b_in_data[{lane_bit}]", "x")
        tile = tiles[(0, column)]
        placements.append((bit, layer, facing(north, x, bit, tile["x"], tile["x"] + tile_size[0]), height))
    chains = settings["scan_chains"]
    for column in range(columns):
        for chain in range(chains):
            bit = f"scan_in[{column * chains + chain}]"
            _, x = tile_pin(0, column, f"scan_in[{chain}]", "x")
            tile = tiles[(0, column)]
            placements.append((bit, layer, facing(north, x, bit, tile["x"], tile["x"] + tile_size[0]), height))
    for bit in ("b_valid", "b_ready"):
        placements.append((bit, layer, north.take(array_x1 + keepout, bit), height))

    # South edge: array chain outputs below their tile column, clock at the
    # east corner
    layer = settings["pin_layer_south"]
    offset, pitch = tracks[layer]["x"]
    south = Tracks(offset, pitch, keepout, width - keepout, straps(settings, layer, core_x1, core_x2))
    for column in range(columns):
        for chain in range(chains):
            bit = f"scan_out[{column * chains + chain}]"
            _, x = tile_pin(rows - 1, column, f"scan_out[{chain}]", "x")
            tile = tiles[(rows - 1, column)]
            placements.append((bit, layer, facing(south, x, bit, tile["x"], tile["x"] + tile_size[0]), 0.0))
    layer = settings["pin_layer_clock"]
    placements.append(("clk", layer, south.take((array_x2 + width) / 2, "clk"), 0.0))

    # East edge, north part: one group for each bank, bank 0 northmost,
    # alternating between two layers for room
    bank_layers = [settings["pin_layer_east"], settings["pin_layer_east_extra"]]
    east = {}
    for layer in bank_layers:
        offset, pitch = tracks[layer]["y"]
        blocked = straps(settings, layer, core_y1, core_y2) if layer == "M6" else ()
        east[layer] = Tracks(offset, pitch, array_y2 + keepout, height - keepout, blocked,
                             gap=1 if layer == "M4" else 0)
    banks = len(by_base["wr_valid"])
    group = []
    for bank in range(banks):
        group.append(f"wr_valid[{bank}]")
        group.append(f"wr_ready[{bank}]")
        address_width = len(by_base["wr_addr"]) // banks
        data_width = len(by_base["wr_data"]) // banks
        group += [f"wr_addr[{bank * address_width + bit}]" for bit in range(address_width)]
        group += [f"wr_data[{bank * data_width + bit}]" for bit in range(data_width)]
    for count, (bit, y) in enumerate(zip(group, reversed(spread(len(group), array_y2 + keepout,
                                                                core_y2 - keepout)))):
        layer = bank_layers[count % 2]
        placements.append((bit, layer, width, east[layer].take(y, bit)))

    placed = [name for name, *_ in placements]
    doubled = sorted({name for name in placed if placed.count(name) > 1})
    if doubled:
        sys.exit(f"engine_pins: placed twice: {', '.join(doubled[:5])}")
    missing = sorted(names - set(placed))
    if missing:
        sys.exit(f"engine_pins: no place for {', '.join(missing[:5])}")
    return placements, exact


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--floorplan", required=True, help="plan written by engine_floorplan.py")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tracks = read_tracks(args.tracks)
    bits = port_bits(read_ports(args.netlist))
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    tile_pins = read_pin_centres(args.tile_lef, "gemm_tile")
    placements, exact = plan_pins(bits, settings, tracks, plan, tile_pins)

    with open(args.out, "w") as handle:
        for name, layer, x, y in placements:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.4f} {y:.4f}}} -force_to_die_boundary\n")
    print(f"engine_pins: {len(placements)} pins, {len(exact)} on the track of their tile's pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
