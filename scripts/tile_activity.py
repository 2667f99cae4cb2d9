#!/usr/bin/env python3
# ============================================================================
# tile_activity.py -- toggle rates of the tile bench against engine tiles
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


# Register and port groups, matched on the name below the tile's scope. A
# signal whose name matches no pattern (combinational nets, gated clocks,
# clock gate internals) is not counted.
LANE = r"gen_row\[\d+\]\.gen_column\[\d+\]\.u_lane\."
GROUPS = [
    ("A hop",        [r"a_in_data", r"a_in_ctrl", r"a_out_data", r"a_out_ctrl"]),
    ("B hop",        [r"b_in_data", r"b_out_data"]),
    ("drain",        [r"drain_in_data", r"drain_in_valid", r"drain_out_data",
                      r"drain_out_valid", r"u_drain\.countdown"]),
    ("lane",         [LANE + r"u_core\.(p1|p2|r1)_(?!clk$)\w+(\[\d+\])?",
                      LANE + r"u_core\.result_fresh"]),
    ("accumulators", [LANE + r"acc", LANE + r"gen_shadow\[\d+\]\.value"]),
]

# Engine tiles against the tile run. Tile (3,3) is on the south row and gets
# no drain words from the south, so its drain group is shown but not judged.
ENGINE_TILES = [
    ("1,1", "u_tile_1_1", {name for name, _ in GROUPS}),
    ("3,3", "u_tile_3_3", {name for name, _ in GROUPS} - {"drain"}),
]

RATIO_LOW = 0.9
RATIO_HIGH = 1.1


class CheckError(Exception):
    pass


# ============================================================================
# Control bits
# ============================================================================

def control_bits(package):
    text = Path(package).read_text()
    bits = {}
    for name in ("CTRL_VALID", "CTRL_BLOCK", "CTRL_FIRST"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise CheckError(f"{name} not found in {package}")
        bits[name] = int(match.group(1))
    return bits


# ============================================================================
# Dump reader
# ============================================================================

class Tile:
    """Toggle counts of one tile scope, by group and edge time."""

    def __init__(self, label, scope):
        self.label = label
        self.scope = scope
        self.group_of = {}
        self.bits = {name: 0 for name, _ in GROUPS}
        self.toggles = {name: {} for name, _ in GROUPS}
        self.control_id = None
        self.clock_id = None
        self.rising = []
        self.pair_starts = []


def classify(name):
    for group, patterns in GROUPS:
        if any(re.fullmatch(pattern, name) for pattern in patterns):
            return group
    return None


def read_dump(path, tiles, bits):
    if not Path(path).is_file():
        raise CheckError(f"no dump {path}")

    declared = set()
    watch = {}
    value = {}
    scope = []
    time = None
    in_header = True
    start_mask = (1 << bits["CTRL_VALID"]) | (1 << bits["CTRL_BLOCK"]) | (1 << bits["CTRL_FIRST"])
    start_value = (1 << bits["CTRL_VALID"]) | (1 << bits["CTRL_FIRST"])

    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            line = line.strip()
            if not line:
                continue

            # Definitions
            if in_header:
                words = line.split()
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    if len(words) < 6 or not words[2].isdigit():
                        raise CheckError(f"{path}:{number}: unparsed line {line!r}")
                    declared.add(words[3])
                    path_name = ".".join(scope)
                    for tile in tiles:
                        if not path_name.startswith(tile.scope) or \
                           path_name[len(tile.scope):len(tile.scope) + 1] not in ("", "."):
                            continue
                        name = (path_name[len(tile.scope) + 1:] + "." + words[4]).lstrip(".")
                        code = words[3]
                        if name == "a_out_ctrl":
                            tile.control_id = code
                            watch.setdefault(code, [])
                        if name == "clk":
                            tile.clock_id = code
                            watch.setdefault(code, [])
                        group = classify(name)
                        if group is None:
                            continue
                        known = tile.group_of.get(code)
                        if known is not None and known != group:
                            raise CheckError(f"{tile.label}: {name} falls in {group} and {known}")
                        if known is None:
                            tile.group_of[code] = group
                            tile.bits[group] += int(words[2])
                            watch.setdefault(code, []).append(tile)
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue

            # Value changes
            kind = line[0]
            if kind == "#":
                if not line[1:].isdigit():
                    raise CheckError(f"{path}:{number}: unparsed line {line!r}")
                time = int(line[1:])
                continue
            if kind in "01xzXZ":
                code = line[1:]
                text = kind
            elif kind in "bBrR":
                text, _, code = line[1:].partition(" ")
                if not code:
                    raise CheckError(f"{path}:{number}: unparsed line {line!r}")
            elif line.startswith("$") and line.split()[0] in ("$dumpvars", "$end", "$comment"):
                continue
            else:
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
            if code not in declared or (kind not in "rR" and not re.fullmatch(r"[01xzXZ]+", text)):
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
            if kind in "rR":
                if code in watch:
                    raise CheckError(f"{path}:{number}: real value on a counted signal")
                continue
            if code not in watch:
                continue
            if time is None:
                raise CheckError(f"{path}:{number}: value before the first time stamp")
            if kind in "xzXZ" or re.search(r"[^01]", text):
                raise CheckError(f"{path}:{number}: unknown bits in {line!r}")

            new = int(text, 2)
            old = value.get(code)
            value[code] = new
            for tile in tiles:
                if code == tile.clock_id and new == 1 and old == 0:
                    tile.rising.append(time)
                if code == tile.control_id and new & start_mask == start_value and \
                   (old is None or old != new):
                    tile.pair_starts.append(time)
            if old is None:
                continue
            count = bin(old ^ new).count("1")
            for tile in watch[code]:
                group = tile.group_of[code]
                tile.toggles[group][time] = tile.toggles[group].get(time, 0) + count

    if in_header:
        raise CheckError(f"{path}: no end of definitions")
    for tile in tiles:
        if tile.control_id is None or tile.clock_id is None:
            raise CheckError(f"{path}: no scope {tile.scope} with a_out_ctrl and clk")
        for group, count in tile.bits.items():
            if count == 0:
                raise CheckError(f"{path}: {tile.label}: group {group} matched no signal")


# ============================================================================
# Rates over whole pairs
# ============================================================================

def rates(tile, skip, pairs):
    if len(tile.pair_starts) < skip + pairs + 1:
        raise CheckError(f"{tile.label}: {len(tile.pair_starts)} pair starts, "
                         f"{skip + pairs + 1} needed")
    begin = tile.pair_starts[skip]
    end = tile.pair_starts[skip + pairs]
    cycles = sum(1 for time in tile.rising if begin <= time < end)
    if cycles == 0:
        raise CheckError(f"{tile.label}: window {begin} to {end} holds no clock cycle")
    result = {}
    for group, by_time in tile.toggles.items():
        toggles = sum(count for time, count in by_time.items() if begin <= time < end)
        result[group] = toggles / (tile.bits[group] * cycles)
    return result, begin, end, cycles


def main():
    parser = argparse.ArgumentParser(description="toggle rates of the tile bench against engine tiles")
    parser.add_argument("--tile-dump", required=True, help="dump of the tile bench's run")
    parser.add_argument("--engine-dump", required=True, help="dump of the engine bench's run")
    parser.add_argument("--scope", default="gemm_activity_dump.bench.dut",
                        help="scope of dut in both dumps")
    parser.add_argument("--package", default="rtl/gemm_pkg.sv")
    parser.add_argument("--skip", type=int, default=4, help="pairs left out after reset")
    parser.add_argument("--pairs", type=int, default=32, help="pairs in the window")
    args = parser.parse_args()

    try:
        bits = control_bits(args.package)
        bench_tile = Tile("tile run", args.scope)
        read_dump(args.tile_dump, [bench_tile], bits)
        engine_tiles = [Tile(f"engine {label}", f"{args.scope}.{instance}")
                        for label, instance, _ in ENGINE_TILES]
        read_dump(args.engine_dump, engine_tiles, bits)

        bench_rates, begin, end, cycles = rates(bench_tile, args.skip, args.pairs)
        print(f"window: pairs {args.skip} to {args.skip + args.pairs - 1} after reset")
        print(f"  {'tile run':12} {begin / 1000:9.3f} to {end / 1000:9.3f} ns, "
              f"{cycles} cycles, {cycles / args.pairs:.2f} a pair")
        engine_rates = []
        for tile in engine_tiles:
            tile_rates, begin, end, cycles = rates(tile, args.skip, args.pairs)
            engine_rates.append(tile_rates)
            print(f"  {tile.label:12} {begin / 1000:9.3f} to {end / 1000:9.3f} ns, "
                  f"{cycles} cycles, {cycles / args.pairs:.2f} a pair")
    except CheckError as error:
        print(f"tile_activity: {error}")
        print("TILE ACTIVITY FAIL")
        return 1

    failures = 0
    for (label, _, judged), tile, tile_rates in zip(ENGINE_TILES, engine_tiles, engine_rates):
        print()
        print(f"toggles per bit and cycle, tile run against engine tile ({label}); "
              f"judged {RATIO_LOW} to {RATIO_HIGH}: {', '.join(g for g, _ in GROUPS if g in judged)}")
        print(f"  {'group':14}{'bits':>6}{'tile run':>11}{'engine':>11}{'ratio':>8}  verdict")
        for group, _ in GROUPS:
            mine = bench_rates[group]
            theirs = tile_rates[group]
            ratio = mine / theirs if theirs > 0 else float("inf")
            if group not in judged:
                verdict = "shown only"
            elif RATIO_LOW <= ratio <= RATIO_HIGH:
                verdict = "pass"
            else:
                verdict = "FAIL"
                failures += 1
            print(f"  {group:14}{tile.bits[group]:6d}{mine:11.4f}{theirs:11.4f}{ratio:8.3f}  {verdict}")

    print()
    if failures:
        print(f"TILE ACTIVITY FAIL: {failures} group(s) outside {RATIO_LOW} to {RATIO_HIGH}")
        return 1
    print("TILE ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
