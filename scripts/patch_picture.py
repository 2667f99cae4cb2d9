#!/usr/bin/env python3
# ============================================================================
# patch_picture.py -- picture of a metal patch between two GDS files
# ============================================================================
"""Draws the window around the shapes that differ between two revisions of a
top cell: placed cells as grey boxes, the spare cells in use outlined, the
routing layers that the patch may change in light colours, and the wires and
vias that the patch added in red and removed in blue. Runs under the Python
that has the klayout module (PYTHON_EXE on this machine)."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit, drawing datatype
LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
          "M4": (40, 0)}
ROW_UM = 0.27
WIRE_COLOURS = {"M1": "#d9d9f3", "M2": "#cfe8cf", "M3": "#f3e1c8", "M4": "#e6cfe6"}


def top_regions(layout):
    """Shapes of each routing layer drawn by the top cell itself and by its
    via cells, merged."""
    top = layout.top_cell()
    indexes = {name: layout.find_layer(*key) for name, key in LAYERS.items()}
    regions = {name: db.Region() for name in LAYERS}
    for name, index in indexes.items():
        if index is not None:
            regions[name].insert(top.shapes(index))
    via_shapes = {}
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("VIA_"):
            continue
        if cell.name not in via_shapes:
            via_shapes[cell.name] = {name: db.Region(cell.shapes(index)) for name, index in indexes.items()
                                     if index is not None and not cell.shapes(index).is_empty()}
        for name, region in via_shapes[cell.name].items():
            regions[name].insert(region.transformed(instance.cplx_trans))
    for region in regions.values():
        region.merge()
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released revision")
    parser.add_argument("--changed", required=True, help="GDS of the patched revision")
    parser.add_argument("--def", dest="def_file", help="patched DEF, for the places of the spares in use")
    parser.add_argument("--used", help="file naming the spare cells in use, one a line")
    parser.add_argument("--margin", type=float, default=4.0, help="um around the changed shapes")
    parser.add_argument("--size", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    changed = db.Layout()
    changed.read(args.changed)
    dbu = changed.dbu

    # Changed shapes by layer, and the window around them
    added, removed = {}, {}
    window = db.Box()
    old_regions = top_regions(base)
    new_regions = top_regions(changed)
    for name in LAYERS:
        old = old_regions[name]
        new = new_regions[name]
        added[name] = new - old
        removed[name] = old - new
        window += added[name].bbox() + removed[name].bbox()
    if window.empty():
        sys.exit("patch_picture: the two revisions draw the same routing")
    window = window.enlarged(int(args.margin / dbu), int(args.margin / dbu))

    # Spares in use by their places in the DEF. A cell's GDS origin is its
    # DEF place, one row higher where the row is flipped.
    used = set(open(args.used).read().split()) if args.used else set()
    corners = set()
    if used and args.def_file:
        text = open(args.def_file).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        for name in used:
            where = re.search(r"- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
            if not where:
                sys.exit(f"patch_picture: {name} is not placed in {args.def_file}")
            corners.add((round(int(where.group(1)) / units / dbu), round(int(where.group(2)) / units / dbu)))

    # Picture layout: one layer for each kind of shape
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell("patch")
    kinds = {}

    def layer(kind):
        if kind not in kinds:
            kinds[kind] = picture.layer(len(kinds) + 1, 0, kind)
        return kinds[kind]

    cell.shapes(layer("window")).insert(db.Region(window).edges())
    top = changed.top_cell()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        box = instance.bbox()
        if not box.overlaps(window):
            continue
        origin = instance.trans.disp
        rows = (0, round(ROW_UM / dbu)) if instance.trans.is_mirror() else (0,)
        kind = "spare in use" if any((origin.x, origin.y - row) in corners for row in rows) else "cell"
        cell.shapes(layer(kind)).insert(box & window)
    for name in ("M1", "M2", "M3", "M4"):
        cell.shapes(layer(name)).insert(new_regions[name] & db.Region(window))
    for name in LAYERS:
        cell.shapes(layer("removed")).insert(removed[name] & db.Region(window))
        cell.shapes(layer("added")).insert(added[name] & db.Region(window))

    colours = {"window": "#000000", "cell": "#d0d0d0", "spare in use": "#303030", "removed": "#1f4fd0",
               "added": "#d01f1f"}
    colours.update(WIRE_COLOURS)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).set_cell_name("patch")
    for kind, layer_index in kinds.items():
        info = picture.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(colours[kind][1:], 16)
        properties.frame_color = int(colours[kind][1:], 16)
        properties.dither_pattern = 1 if kind in ("window", "cell") else 0
        properties.width = 2 if kind in ("added", "removed", "spare in use") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
    height = int(args.size * window.height() / window.width())
    view.save_image(args.out, args.size, height)
    print(f"patch_picture: window {window.left * dbu:.2f} {window.bottom * dbu:.2f} "
          f"{window.right * dbu:.2f} {window.top * dbu:.2f} um, "
          f"{sum(region.count() for region in added.values())} shapes added, "
          f"{sum(region.count() for region in removed.values())} removed, written to {args.out}")


if __name__ == "__main__":
    main()
