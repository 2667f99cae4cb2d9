#!/usr/bin/env python3
# ============================================================================
# clock_tree_check.py -- clock insertion and skew across both levels
# ============================================================================

import argparse
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
GRID = 4
UNTIMED = 1e20


class Failure(Exception):
    pass


def read_settings(path):
    if not path.exists():
        raise Failure(f"missing {path}")
    settings = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 2:
            raise Failure(f"{path}: unreadable line '{line}'")
        settings[words[0]] = words[1:]
    for key in ("top_stage", "top_tree"):
        if key not in settings:
            raise Failure(f"{path}: no {key}")
    return settings


def arrival(words, path):
    """Midway between the early and late arrival, as the port budgets take it."""
    try:
        early, late = float(words[0]), float(words[1])
    except ValueError:
        raise Failure(f"{path}: arrival '{words[0]} {words[1]}' is no number")
    if abs(early) >= UNTIMED or abs(late) >= UNTIMED:
        raise Failure(f"{path}: {words[2]} has no clock arrival")
    return (early + late) / 2, late


def read_arrivals(path):
    if not path.exists():
        raise Failure(f"missing {path}")
    registers = {}
    tile_clocks = {}
    sram = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[0] not in ("register", "tile_clock", "sram_clock"):
            raise Failure(f"{path}: unreadable line '{line}'")
        kind, level = words[:2]
        middle, late = arrival(words[2:], path)
        if kind == "register":
            registers.setdefault(level, []).append((middle, late, words[4]))
        elif kind == "tile_clock":
            tile_clocks.setdefault(level, []).append((middle, words[4]))
        else:
            sram.append((middle, words[4]))

    tiles = [f"u_tile_{row}_{column}" for row in range(GRID) for column in range(GRID)]
    for level in ["top"] + tiles:
        if not registers.get(level):
            raise Failure(f"{path}: no flop arrivals for {level}")
    for tile in tiles:
        if len(tile_clocks.get(tile, [])) != 1:
            raise Failure(f"{path}: {tile} needs exactly one clock root pin, found {len(tile_clocks.get(tile, []))}")
    if set(registers) - set(["top"] + tiles):
        raise Failure(f"{path}: unknown levels {sorted(set(registers) - set(['top'] + tiles))}")
    if len(sram) != 1:
        raise Failure(f"{path}: expected the SRAM's clock pin once, found {len(sram)}")
    return registers, {tile: tile_clocks[tile][0] for tile in tiles}, sram[0]


def neighbours():
    for row in range(GRID):
        for column in range(GRID):
            if column + 1 < GRID:
                yield f"u_tile_{row}_{column}", f"u_tile_{row}_{column + 1}"
            if row + 1 < GRID:
                yield f"u_tile_{row}_{column}", f"u_tile_{row + 1}_{column}"


def check(args):
    out = Path(args.out)
    misses = []
    lines = ["Clock insertion and skew of gemm_engine across both levels", ""]

    settings = {corner: read_settings(out / f"timing_func_{corner}.txt") for corner in CORNERS}
    stage = settings[CORNERS[0]]["top_stage"][0]
    if any(item["top_tree"][0] != "1" for item in settings.values()):
        loads = settings[CORNERS[0]].get("clock_port_loads", ["?"])
        text = (f"no clock tree at the top (stage {stage}): the clock port drives {loads[0]} pins directly, "
                f"such as {' '.join(loads[1:3])}, so insertion and skew are not measured\nCLOCK CHECK FAIL\n")
        (out / "clock_summary.txt").write_text(text)
        print(text, end="")
        return 1

    parasitics = settings[CORNERS[0]].get("top_parasitics", ["?"])[0]
    lines.append(f"{'top stage':<18}{stage}, parasitics {parasitics}")
    lines.append(f"{'limits':<18}insertion {args.max_insertion:.0f} ps, skew {args.max_skew:.0f} ps, "
                 f"neighbouring tile clock pins {args.max_neighbour:.0f} ps")
    lines.append("Arrivals are midway between early and late, so the 5% derates are left out.")
    if parasitics == "estimated":
        lines.append("Every figure is an estimate: the top is not routed.")
    lines.append("")

    summary = []
    spreads = []
    for corner in CORNERS:
        registers, tile_clocks, sram = read_arrivals(out / f"clock_{corner}.txt")
        every = [entry for entries in registers.values() for entry in entries]
        earliest = min(every)
        latest = max(every)
        latest_late = max(every, key=lambda entry: entry[1])
        skew = latest[0] - earliest[0]

        pairs = [(abs(tile_clocks[first][0] - tile_clocks[second][0]), first, second)
                 for first, second in neighbours()]
        worst_pair = max(pairs)

        summary.append((corner, len(every), latest, earliest, skew, latest_late, worst_pair, sram))
        for level, entries in registers.items():
            spreads.append((corner, level, len(entries), min(entries)[0], max(entries)[0],
                            tile_clocks[level][0] if level in tile_clocks else None))

        if latest[0] > args.max_insertion:
            misses.append(f"{corner}: insertion {latest[0]:.1f} ps at {latest[2]}")
        if skew > args.max_skew:
            misses.append(f"{corner}: skew {skew:.1f} ps, {earliest[2]} at {earliest[0]:.1f} "
                          f"to {latest[2]} at {latest[0]:.1f}")
        for difference, first, second in pairs:
            if difference > args.max_neighbour:
                misses.append(f"{corner}: clock pins of {first} and {second} {difference:.1f} ps apart")

    # Figures by corner
    lines.append("Clock arrival at every flop of both levels, in ps (late_max with the 5% derate, "
                 "sram not judged)")
    lines.append(f"{'corner':<8}{'flops':>8}{'insertion':>11}{'earliest':>10}{'skew':>8}"
                 f"{'late_max':>10}{'neighbours':>12}{'sram':>8}  result")
    for corner, count, latest, earliest, skew, latest_late, worst_pair, sram in summary:
        failed = any(miss.startswith(f"{corner}:") for miss in misses)
        lines.append(f"{corner:<8}{count:>8}{latest[0]:>11.1f}{earliest[0]:>10.1f}{skew:>8.1f}"
                     f"{latest_late[1]:>10.1f}{worst_pair[0]:>12.1f}{sram[0]:>8.1f}  {'MISS' if failed else 'met'}")
    lines.append("")
    for corner, count, latest, earliest, skew, latest_late, worst_pair, sram in summary:
        lines.append(f"{corner}: latest {latest[2]}, earliest {earliest[2]}, "
                     f"widest neighbours {worst_pair[1]} and {worst_pair[2]}")
    lines.append("")

    # Figures by level
    lines.append("Arrival range of each level and its clock root pin, in ps")
    lines.append(f"{'corner':<8}{'level':<12}{'flops':>8}{'earliest':>10}{'latest':>10}{'root_pin':>10}")
    for corner, level, count, earliest, latest, root in spreads:
        root_text = "-" if root is None else f"{root:.1f}"
        lines.append(f"{corner:<8}{level:<12}{count:>8}{earliest:>10.1f}{latest:>10.1f}{root_text:>10}")
    lines.append("")

    for miss in misses:
        lines.append(f"miss: {miss}")
    lines.append(f"CLOCK CHECK {'FAIL' if misses else 'PASS'}" + (f": {len(misses)} misses" if misses else ""))
    text = "\n".join(lines) + "\n"
    (out / "clock_summary.txt").write_text(text)
    print(text, end="")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/flat", help="folder of the flat timing sessions")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps")
    parser.add_argument("--max-skew", type=float, required=True, help="ps")
    parser.add_argument("--max-neighbour", type=float, required=True, help="ps")
    args = parser.parse_args()
    try:
        return check(args)
    except Failure as failure:
        print(f"CLOCK CHECK ERROR: {failure}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
