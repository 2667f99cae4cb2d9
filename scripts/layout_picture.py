#!/usr/bin/env python3
# ============================================================================
# layout_picture.py -- placement picture coloured by design unit
# ============================================================================
"""Draw a placed DEF as a picture: every instance as a filled box coloured by
the first group whose pattern matches its name, macros in their own colour,
the die outline and the pins. Runs under the Python that has the klayout
module (PYTHON_EXE on this machine)."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939"]


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in corners.groups()]
    placed = r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"

    components = []
    block = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    for statement in (block.group(1).split(";") if block else []):
        words = statement.split()
        where = re.search(placed, statement)
        if words and words[0] == "-" and where:
            x, y = int(where.group(1)) / units, int(where.group(2)) / units
            components.append((words[1], words[2], x, y, where.group(3)))

    pins = []
    block = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S)
    for statement in (block.group(1).split(";") if block else []):
        words = statement.split()
        where = re.search(placed, statement)
        if words and words[0] == "-" and where:
            pins.append((words[1], int(where.group(1)) / units, int(where.group(2)) / units))
    return die, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--group", action="append", default=[],
                        help="LABEL=REGEX on the instance name; the first match wins")
    parser.add_argument("--mark", help="LABEL=REGEX: instances drawn in black and grown by 1.5 um, "
                        "so that small cells such as spares show")
    parser.add_argument("--size", type=int, default=800)
    options = parser.parse_args()

    sizes = macro_sizes(options.lef)
    die, components, pins = read_def(options.def_file)
    groups = [item.split("=", 1) for item in options.group]
    mark = options.mark.split("=", 1) if options.mark else None

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(label):
        if label not in layers:
            layers[label] = layout.layer(len(layers) + 1, 0, label)
        return layers[label]

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layer("die")).insert(box(*die))
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        label = "other"
        if mark and re.search(mark[1], name.replace("\\", "")):
            top.shapes(layer(mark[0])).insert(box(x - 1.5, y - 1.5, x + width + 1.5, y + height + 1.5))
            continue
        if width * height > 100.0:
            label = "macro"
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            label = "tap"
        else:
            for group_label, pattern in groups:
                if re.search(pattern, name.replace("\\", "")):
                    label = group_label
                    break
        top.shapes(layer(label)).insert(box(x, y, x + width, y + height))
    # Supply pins stand on the top straps inside the die: signal ports only
    for name, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        top.shapes(layer("pin")).insert(box(x - 0.4, y - 0.4, x + 0.4, y + 0.4))
    if missing:
        sys.exit(f"layout_picture: no LEF size for {sorted(missing)[:5]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name("picture")
    colours = {"die": "#000000", "pin": "#d00000", "macro": "#c8c8c8", "tap": "#e0e0e0", "other": "#a0a0a0"}
    for number, (group_label, _) in enumerate(groups):
        colours[group_label] = PALETTE[number % len(PALETTE)]
    if mark:
        colours[mark[0]] = "#000000"
    for label, layer_index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_index + 1}/0@{index + 1}"
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(colours[label][1:], 16)
        properties.frame_color = int(colours[label][1:], 16)
        properties.dither_pattern = 1 if label == "die" else 0
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    view.save_image(options.png, options.size, options.size)


if __name__ == "__main__":
    main()
