#!/usr/bin/env python3
# ============================================================================
# mask_changes.py -- GDS layers that differ between two revisions
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def layer_names(lyp):
    """Layer and datatype to name, from the kit's layer properties."""
    names = {}
    text = open(lyp).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            parts = name.split()
            label = " ".join(parts[3:]) if len(parts) > 3 else name
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def top_content(path):
    """Shapes of the top cell by layer, and the placed cells, as multisets.
    Vias of the routing stand as cells named VIA_*; each counts as a shape
    on every layer that its cell draws."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[index] = (info.layer, info.datatype)
        found = Counter()
        for shape in top.shapes(index).each():
            found[str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)] += 1
        if found:
            shapes[keys[index]] = found
    instances = Counter()
    via_layers = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            if name not in via_layers:
                via_layers[name] = [keys[index] for index in layout.layer_indexes()
                                    if not instance.cell.shapes(index).is_empty()]
            for key in via_layers[name]:
                shapes.setdefault(key, Counter())[f"{name} {instance.trans}"] += 1
        else:
            instances[(name, str(instance.trans), instance.size())] += 1
    cells = {cell.name for cell in layout.each_cell()}
    return top.name, shapes, instances, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released revision")
    parser.add_argument("--changed", required=True, help="GDS of the new revision")
    parser.add_argument("--layers", required=True, help="layer properties of the kit (.lyp)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    base_top, base_shapes, base_instances, base_cells = top_content(args.base)
    new_top, new_shapes, new_instances, new_cells = top_content(args.changed)

    faults = []
    if base_top != new_top:
        faults.append(f"top cell {new_top}, was {base_top}")
    if base_instances != new_instances:
        moved = sum(((base_instances - new_instances) + (new_instances - base_instances)).values())
        faults.append(f"{moved} cell placements differ: the change is not confined to metal and vias")
    if base_cells != new_cells:
        faults.append(f"cells {sorted(base_cells ^ new_cells)[:5]} are in one revision only")

    rows = []
    for key in sorted(set(base_shapes) | set(new_shapes)):
        old = base_shapes.get(key, Counter())
        new = new_shapes.get(key, Counter())
        removed = sum((old - new).values())
        added = sum((new - old).values())
        if removed or added:
            rows.append((key, names.get(key, "unnamed"), removed, added))

    lines = [f"Masks that change from {args.base} to {args.changed}, top cell {new_top}:",
             f"{'layer':>8}  {'name':<16}{'shapes removed':>16}{'shapes added':>14}"]
    for (layer, datatype), name, removed, added in rows:
        lines.append(f"{layer:>5}/{datatype:<2}  {name:<16}{removed:>16}{added:>14}")
    unchanged = len(set(base_shapes) | set(new_shapes)) - len(rows)
    lines.append(f"{len(rows)} layers change, {unchanged} layers of the top cell are unchanged; "
                 f"placed cells {'unchanged' if base_instances == new_instances else 'CHANGED'}")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print("MASK CHANGES FAIL")
        return 1
    print("MASK CHANGES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
