#!/usr/bin/env python3
# ============================================================================
# spare_check.py -- spare cell islands from placement to routing
# ============================================================================

import argparse
import json
import sys
from collections import Counter

from flowlib import Def, read_pin_directions


def spare_cells(layout, islands):
    """Spare components of a layout by island, longest island name first."""
    names = sorted(islands, key=len, reverse=True)
    cells = {}
    for name, (cell, status, x, y, orient) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        island = next((island for island in names if name.startswith(f"spare_{island}_")), None)
        cells[name] = (island, cell, status, x, y, orient)
    return cells


def pin_nets(layout):
    """Net of every instance pin: {(instance, pin): net}."""
    nets = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            nets[(instance, pin)] = net
    return nets


def check_layout(label, layout, plan, islands, directions, faults, used):
    cells = spare_cells(layout, islands)
    nets = pin_nets(layout)

    # Islands and their mix
    wanted = Counter({kind: count for kind, count in plan["mix"].items()})
    wanted[plan["tie"]] = plan["ties"]
    for island, unit in islands.items():
        found = Counter(cell for spare, (owner, cell, *_rest) in cells.items() if owner == island)
        if not found:
            faults.append(f"{label}: island {island} of unit {unit} is missing")
        elif found != wanted:
            faults.append(f"{label}: island {island} holds {dict(found)}, the plan {dict(wanted)}")
    for spare, (island, *_rest) in cells.items():
        if island is None:
            faults.append(f"{label}: spare cell {spare} belongs to no island of the plan")

    # Ties in, outputs open
    for spare, (island, cell, status, x, y, orient) in cells.items():
        if island is None:
            continue
        if status != "FIXED":
            faults.append(f"{label}: {spare} is {status}, not fixed")
        if spare in used:
            # Taken by an ECO: it drives a load, and no input stays tied
            for pin, direction in directions.get(cell, {}).items():
                net = nets.get((spare, pin))
                if direction == "OUTPUT" and (net is None or len(layout.nets[net]) < 2):
                    faults.append(f"{label}: {spare}, named as used, drives nothing")
                elif direction == "INPUT" and (net is None or net.startswith(f"spare_{island}_tie_")):
                    faults.append(f"{label}: input {spare}/{pin}, named as used, is on {net}")
            continue
        if cell not in directions:
            faults.append(f"{label}: {spare} is a {cell}, which no LEF given holds")
            continue
        for pin, direction in directions[cell].items():
            net = nets.get((spare, pin))
            if direction == "OUTPUT" and cell == plan["tie"]:
                if net is None or not net.startswith(f"spare_{island}_tie_"):
                    faults.append(f"{label}: tie cell {spare} drives {net}, not a tie net of its island")
                    continue
                for load, load_pin in layout.nets[net]:
                    if load == spare:
                        continue
                    if cells.get(load, (None,))[0] != island:
                        faults.append(f"{label}: tie net {net} reaches {load}/{load_pin} outside its island")
                    elif directions.get(cells[load][1], {}).get(load_pin) == "OUTPUT":
                        faults.append(f"{label}: tie net {net} is driven by {load}/{load_pin} too")
            elif direction == "OUTPUT":
                if net is not None and len(layout.nets[net]) > 1:
                    others = [f"{instance}/{name}" for instance, name in layout.nets[net] if instance != spare]
                    faults.append(f"{label}: output {spare}/{pin} is connected to {', '.join(others[:3])}")
            elif direction == "INPUT":
                if net is None or not net.startswith(f"spare_{island}_tie_"):
                    faults.append(f"{label}: input {spare}/{pin} is on {net}, not tied in its island")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell islands of a level.")
    parser.add_argument("--plan", required=True, help="islands as the place stage wrote them")
    parser.add_argument("--placed", required=True, help="DEF of the placed stage")
    parser.add_argument("--routed", help="DEF of the routed stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--list", help="file for the table of spare cells")
    parser.add_argument("--used", help="file naming the spare cells that an ECO took into use, one a line; "
                        "their pins may be connected, but they must keep their place and cell")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    used = set(open(args.used).read().split()) if args.used else set()
    directions = read_pin_directions(args.lef)
    islands = {island["name"]: unit["unit"] for unit in plan["units"] for island in unit["islands"]}
    faults = []
    if not islands:
        faults.append("the plan holds no island")

    placed = Def(args.placed)
    placed_cells = check_layout("placed", placed, plan, islands, directions, faults, set())
    for name in sorted(used - set(placed_cells)):
        faults.append(f"{name}, named as used, is no spare cell of the placed layout")
    final, final_cells = placed, placed_cells
    if args.routed:
        final = Def(args.routed)
        final_cells = check_layout("routed", final, plan, islands, directions, faults, used)

        # Nothing moved, resized or removed between the two
        for spare, (island, cell, status, x, y, orient) in placed_cells.items():
            if spare not in final_cells:
                faults.append(f"routed: {spare} was removed")
                continue
            _island, final_cell, _status, final_x, final_y, final_orient = final_cells[spare]
            if final_cell != cell:
                faults.append(f"routed: {spare} changed from {cell} to {final_cell}")
            if (final_x, final_y, final_orient) != (x, y, orient):
                faults.append(f"routed: {spare} moved from ({x}, {y}) {orient} to "
                              f"({final_x}, {final_y}) {final_orient}")
        for spare in final_cells:
            if spare not in placed_cells:
                faults.append(f"routed: {spare} was added after placement")

    # Reach: every register near an island, and how many islands it reaches
    boxes = [island["box"] for unit in plan["units"] for island in unit["islands"]]

    def distance(box, x, y):
        return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])

    claimed = set()
    print(f"{'unit':10s} {'registers':>9s} {'islands':>7s} {'farthest um':>11s} {'islands in reach':>16s}")
    for unit in plan["units"]:
        registers = []
        for name, (cell, _status, x, y, _orient) in final.components.items():
            plain = name.replace("\\", "")
            if not cell.startswith("SDF") or plain.startswith("spare_") or plain in claimed:
                continue
            if any(plain.startswith(prefix) for prefix in unit["prefixes"]):
                claimed.add(plain)
                registers.append((x, y))
        if len(registers) != unit["registers"]:
            faults.append(f"unit {unit['unit']}: {len(registers)} registers in the layout, "
                          f"{unit['registers']} in the plan")
        worst, least, most = 0.0, None, 0
        for x, y in registers:
            distances = [distance(box, x, y) for box in boxes]
            worst = max(worst, min(distances))
            within = sum(1 for value in distances if value <= plan["reach_um"])
            least = within if least is None else min(least, within)
            most = max(most, within)
        if worst > plan["reach_um"]:
            faults.append(f"unit {unit['unit']}: a register lies {worst:.1f} um from the nearest island, "
                          f"over the reach of {plan['reach_um']} um")
        print(f"{unit['unit']:10s} {len(registers):9d} {len(unit['islands']):7d} {worst:11.1f} "
              f"{least if least is not None else 0:>8d} to {most:<4d}")
    unclaimed = sum(1 for name, (cell, *_rest) in final.components.items()
                    if cell.startswith("SDF") and not name.startswith("spare_")
                    and name.replace("\\", "") not in claimed)
    print(f"registers in no unit: {unclaimed}")

    # Table of spare cells
    rows = sorted((island, spare, cell, x, y, orient)
                  for spare, (island, cell, _status, x, y, orient) in final_cells.items())
    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"{'island':16s} {'cell':36s} {'kind':24s} {'x um':>9s} {'y um':>9s} orient\n")
            for island, spare, cell, x, y, orient in rows:
                handle.write(f"{str(island):16s} {spare:36s} {cell:24s} {x:9.3f} {y:9.3f} {orient}\n")
    kinds = Counter(cell for _island, _spare, cell, *_rest in rows)
    print(f"spare cells: {len(rows)} in {len(islands)} islands")
    for cell, count in sorted(kinds.items()):
        print(f"  {cell:24s} {count:5d}")

    for fault in faults:
        print(f"FAIL  {fault}")
    print("SPARE CHECK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
