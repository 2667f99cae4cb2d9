#!/usr/bin/env python3
# ============================================================================
# cell_classes.py -- top cells by class and hold buffers by path
# ============================================================================

import argparse
import collections
import re
import sys

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SCAN_FLOPS = ("SDF", "DFF")

CLASSES = [
    ("spare cells", r"spare_"),
    ("hold", r"(port_hold_|hold)\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("electrical repair", r"(rebuffer|split|wire|max_cap|max_length|load_slew|fanout)\d+$"),
    ("setup repair", r"(remap|gate_clone|clone|sizeup|swap)\d+$"),
    ("clock tree", r"(clkbuf_|clkload|clk_|cts_|delaybuf_)"),
]


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs.setdefault(macro, set()).add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("- "):
            continue
        words = text.split()
        if section == "components":
            components[words[1]] = words[2]
        else:
            name = words[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            nets[name] = pins
    if not components or not nets:
        sys.exit(f"cell_classes: no COMPONENTS or NETS read from {path}")
    return components, nets


def cell_class(name, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    base = name.replace("\\", "")
    for label, pattern in CLASSES:
        if re.match(pattern, base.split("/")[-1]):
            return label
    if master.startswith("gemm_tile") or master.startswith("fakeram"):
        return "macros"
    return "synthesis"


def hold_paths(components, nets, lef_outputs):
    driver = {}
    sinks = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst, "")
            bare = re.sub(r"\[\d+\]$", "", pin)
            if pin in CELL_OUTPUTS or bare in lef_outputs.get(master, ()):
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    pin_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                pin_of[inst][pin] = net
    ports = {net: pin for net, pins in nets.items() for inst, pin in pins if inst == "PIN"}

    def is_hold(inst):
        return re.match(r"(port_hold_|hold)\d+$", inst) is not None

    def start_of(net):
        while True:
            if net not in driver:
                port = ports.get(net, "")
                return "port " + re.sub(r"\[\d+\]$", "", port) if port else "undriven"
            inst, pin = driver[net]
            master = components[inst]
            if is_hold(inst) or master.startswith(("BUF", "INV")):
                net = pin_of[inst]["A"]
                continue
            if master.startswith("gemm_tile"):
                return "tile pin"
            if master.startswith("fakeram"):
                return "SRAM"
            if master.startswith(SCAN_FLOPS):
                return "flop"
            return "logic"

    def ends_of(net, seen):
        found = set()
        for inst, pin in sinks.get(net, []):
            master = components[inst]
            if is_hold(inst) and inst not in seen:
                seen.add(inst)
                found |= ends_of(pin_of[inst]["Y"], seen)
            elif master.startswith("gemm_tile"):
                found.add("tile pin")
            elif master.startswith(SCAN_FLOPS):
                found.add("scan input" if pin == "SI" else "flop D")
            elif master.startswith("fakeram"):
                found.add("SRAM")
            else:
                found.add("logic")
        if net in ports:
            found.add("output port")
        return found

    groups = {}
    for inst in components:
        if not is_hold(inst):
            continue
        start = start_of(pin_of[inst]["A"])
        ends = ends_of(pin_of[inst]["Y"], {inst})
        if "scan input" in ends:
            group = "scan shift"
        elif start.startswith("port a_data") or start.startswith("port b_data") or \
                start.startswith("port a_valid") or start.startswith("port b_valid"):
            group = "operand port registers"
        elif start.startswith("port"):
            group = "command and other port registers"
        elif start == "tile pin" or "tile pin" in ends:
            group = "tile pins"
        elif start in ("flop", "logic") and ends <= {"flop D", "logic"}:
            group = "register to register"
        else:
            group = "other"
        groups[inst] = group
    return groups


# ============================================================================
# Electrical repair by net and limit
# ============================================================================

REPAIR_KINDS = [
    "scan_en",
    "test_mode",
    "reset",
    "clock gate enables",
    "port inputs",
    "feeder beat registers to tiles",
    "feeder logic",
    "tile outputs into the output path",
    "output path datapath",
    "bank outputs",
    "control L logic",
]
REGIONS = ["N", "W", "NW", "A", "SE"]
LIMITS = [("slew", "slew_slack"), ("capacitance", "cap_slack"), ("fanout", "fanout_slack")]


def read_table(path, key):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if key not in header:
            sys.exit(f"cell_classes: {path} has no column {key}")
        for number, line in enumerate(handle, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                sys.exit(f"cell_classes: {path} line {number} has {len(values)} fields, expected {len(header)}")
            row = dict(zip(header, values))
            rows[row[key]] = row
    if not rows:
        sys.exit(f"cell_classes: {path} holds no rows")
    return rows


def array_box(def_path, lef_paths):
    """Bounding box (um) of the placed tiles, from the DEF and the tile's LEF."""
    size = None
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro == "gemm_tile":
                size = (float(words[1]), float(words[3]))
    units = None
    places = []
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = re.match(r"\s*- (\S+) gemm_tile .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            places.append((int(found.group(2)), int(found.group(3))))
        if line.startswith("END COMPONENTS"):
            break
    if size is None or units is None or not places:
        sys.exit(f"cell_classes: no tile size or tile places in {def_path} and the LEF files")
    xs = [x / units for x, _ in places]
    ys = [y / units for _, y in places]
    return min(xs), min(ys), max(xs) + size[0], max(ys) + size[1]


def region(x, y, box):
    west = x < box[0]
    north = y > box[3]
    if west and north:
        return "NW"
    if north:
        return "N"
    if west:
        return "W"
    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
        return "A"
    return "SE"


class NetGraph:
    """Drivers and sinks of a DEF's nets, for tracing through buffers and logic."""

    def __init__(self, components, nets, lef_outputs):
        self.components = components
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.ports = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.ports[net] = re.sub(r"\[\d+\]$", "", pin)
                    continue
                master = components.get(inst, "")
                bare = re.sub(r"\[\d+\]$", "", pin)
                if pin in CELL_OUTPUTS or bare in lef_outputs.get(master, ()):
                    self.driver[net] = inst
                    self.outputs[inst].append(net)
                else:
                    self.sinks[net].append((inst, pin))
                    self.inputs[inst][pin] = net

    def origin(self, inst):
        """The first driver behind port, hold and repair buffers: an instance or 'PORT name'."""
        seen = set()
        while re.match(r"(port_hold_|hold|input|rebuffer|split|wire|max_cap|max_length|load_slew|fanout)\d+$", inst) \
                and inst not in seen:
            seen.add(inst)
            net = self.inputs[inst].get("A")
            if net is None:
                return inst
            if net not in self.driver:
                return "PORT " + self.ports.get(net, "undriven")
            inst = self.driver[net]
        return inst

    def units_ahead(self, net, depth=6):
        """Register units that a net's loads reach through logic, by count."""
        found = collections.Counter()
        frontier = [net]
        seen = set(frontier)
        for _ in range(depth):
            following = []
            for current in frontier:
                for inst, pin in self.sinks.get(current, []):
                    master = self.components.get(inst, "")
                    if master.startswith(SCAN_FLOPS) or master.startswith("ICG"):
                        found[unit_of(inst)] += 1
                    elif master.startswith("gemm_tile"):
                        found["tiles"] += 1
                    elif master.startswith("fakeram"):
                        found["u_control.u_history"] += 1
                    else:
                        for output in self.outputs.get(inst, []):
                            if output not in seen:
                                seen.add(output)
                                following.append(output)
                if current in self.ports and current != net:
                    found["ports"] += 1
            frontier = following
            if not frontier:
                break
        return found


def unit_of(inst):
    parts = inst.replace("\\", "").split(".")
    if parts[0] == "u_control" and len(parts) > 1:
        return "u_control." + parts[1]
    return parts[0]


UNIT_KINDS = {
    "u_feed_a": "feeder logic",
    "u_feed_b": "feeder logic",
    "u_output": "output path datapath",
    "tiles": "feeder logic",
}


def repair_kind(row, graph):
    root = row["root"]
    loads = int(row["loads"])
    if root.startswith("PORT/"):
        origin = "PORT " + re.sub(r"\[\d+\]$", "", root[5:])
    else:
        origin = graph.origin(root.split("/")[0])
    master = graph.components.get(origin, "")
    if origin == "PORT scan_en":
        return "scan_en"
    if origin == "PORT test_mode":
        return "test_mode"
    if origin == "PORT rst_n" or origin.startswith("u_control.u_reset."):
        return "reset"
    if loads and int(row["gate_enables"]) * 2 >= loads:
        return "clock gate enables"
    if origin.startswith("PORT "):
        return "port inputs"
    if master.startswith("gemm_tile"):
        return "tile outputs into the output path"
    if origin.startswith(("u_feed_a.", "u_feed_b.")) and int(row["tile_pins"]):
        return "feeder beat registers to tiles"
    if int(row["output_ports"]) or ".g_bank" in origin:
        return "bank outputs"
    if master.startswith(SCAN_FLOPS):
        unit = unit_of(origin)
    else:
        ahead = graph.units_ahead(row["net_before"])
        unit = ahead.most_common(1)[0][0] if ahead else "none"
    return UNIT_KINDS.get(unit, "control L logic")


def net_limit(row):
    broken = []
    for label, column in LIMITS:
        value = row[column]
        try:
            slack = float(value)
        except ValueError:
            sys.exit(f"cell_classes: net {row['net']} has no {label} check ({value!r})")
        if slack < 0:
            broken.append(label)
    return "+".join(broken) if broken else "none"


def repair_breakdown(def_path, folder, lef_outputs, lef_paths):
    components, nets = read_def(def_path)
    box = array_box(def_path, lef_paths)
    graph = NetGraph(components, nets, lef_outputs)
    buffers = read_table(f"{folder}/buffers.tsv", "buffer")
    roots = read_table(f"{folder}/nets.tsv", "root")

    # Every repair buffer of the layout must be in the session's list
    in_def = {name for name, master in components.items()
              if cell_class(name, master) == "electrical repair"}
    if in_def != set(buffers):
        missing = len(in_def - set(buffers))
        extra = len(set(buffers) - in_def)
        sys.exit(f"cell_classes: {folder}/buffers.tsv does not match {def_path} "
                 f"({missing} repair buffers missing, {extra} not in the layout)")

    # A root's net in the layout, ahead of its repair tree
    for root, row in roots.items():
        if root.startswith("PORT/"):
            row["net_before"] = next((net for net, port in graph.ports.items() if port == root[5:]), "")
        else:
            outputs = graph.outputs.get(root.split("/")[0], [])
            if not outputs:
                sys.exit(f"cell_classes: root {root} drives no net in {def_path}")
            row["net_before"] = outputs[0]
        row["kind"] = repair_kind(row, graph)

    per_kind = collections.defaultdict(lambda: collections.Counter())
    limits = collections.defaultdict(lambda: collections.Counter())
    spans = collections.defaultdict(list)
    places = collections.defaultdict(collections.Counter)
    load_places = collections.defaultdict(collections.Counter)
    for name, row in buffers.items():
        root = row["root"]
        if root not in roots:
            sys.exit(f"cell_classes: root {root} of {name} has no row in nets.tsv")
        kind = roots[root]["kind"]
        limit = net_limit(roots[root])
        per_kind[kind]["buffers"] += 1
        limits[kind][limit] += 1
    for root, row in roots.items():
        kind = row["kind"]
        per_kind[kind]["nets"] += 1
        per_kind[kind]["loads"] += int(row["loads"])
        spans[kind].append(float(row["farthest"]))
        places[kind][region(float(row["x"]), float(row["y"]), box)] += 1
        load_x = (float(row["xmin"]) + float(row["xmax"])) / 2
        load_y = (float(row["ymin"]) + float(row["ymax"])) / 2
        load_places[kind][region(load_x, load_y, box)] += 1

    order = ["none", "fanout", "slew", "slew+fanout", "slew+capacitance", "slew+capacitance+fanout",
             "capacitance", "capacitance+fanout"]
    labels = [label for label in order if any(limits[kind][label] for kind in limits)]
    unknown = {label for kind in limits for label in limits[kind]} - set(order)
    if unknown:
        sys.exit(f"cell_classes: limit combinations without a column: {sorted(unknown)}")
    short = {"none": "none", "fanout": "fan", "slew": "slew", "slew+fanout": "slew+fan",
             "slew+capacitance": "slew+cap", "slew+capacitance+fanout": "all", "capacitance": "cap",
             "capacitance+fanout": "cap+fan"}
    lines = ["%-34s %7s %6s %7s %7s %8s" % ("repair buffers by net kind", "buffers", "nets", "loads",
                                            "median", "farthest")]
    lines[-1] += "".join("%9s" % short[label] for label in labels)
    total = collections.Counter()
    for kind in REPAIR_KINDS:
        if kind not in per_kind:
            continue
        counts = per_kind[kind]
        distances = sorted(spans[kind])
        median = distances[len(distances) // 2]
        line = "%-34s %7d %6d %7d %7.1f %8.1f" % (kind, counts["buffers"], counts["nets"], counts["loads"],
                                                 median, distances[-1])
        line += "".join("%9d" % limits[kind][label] for label in labels)
        lines.append(line)
        total.update(counts)
    lines.append("%-34s %7d %6d %7d" % ("total", total["buffers"], total["nets"], total["loads"]))
    lines.append("")
    lines.append("")
    lines.append("%-34s %-28s %-28s" % ("nets by place (N, W, NW, A, SE)", "driver", "middle of the loads"))
    for kind in REPAIR_KINDS:
        if kind in places:
            lines.append("%-34s %-28s %-28s" % (kind, " ".join("%5d" % places[kind][r] for r in REGIONS),
                                                " ".join("%5d" % load_places[kind][r] for r in REGIONS)))
    lines.append("")
    lines.append("Limit columns count buffers by the limits that their net breaks with its repair")
    lines.append("taken out, on the final places and placement estimates (fan: the layout's fanout")
    lines.append("bound, all: slew, capacitance and fanout). Nets under none break no limit there.")
    lines.append("Distances (um) run from the driver to its farthest load, median and largest.")
    lines.append("Places: N north arm, W west arm, NW their corner, A over the array and its")
    lines.append("channels, SE the south and east margins.")
    lines.append("")
    return lines


# ============================================================================
# Setup repair by path group and prior slack
# ============================================================================

def endpoint_group(endpoint):
    if endpoint.startswith("PORT/"):
        return "output ports"
    inst = endpoint.rsplit("/", 1)[0].replace("\\", "")
    if inst.startswith("u_tile"):
        return "tile inputs"
    return unit_of(inst)


def setup_breakdown(folder, stages):
    with open(f"{folder}/setup_cells.tsv") as handle:
        if handle.readline().split("\t")[:1] != ["cell"]:
            sys.exit(f"cell_classes: {folder}/setup_cells.tsv has no header")
        if not handle.readline():
            return ["setup repair: no cells in the layout", ""]
    cells = read_table(f"{folder}/setup_cells.tsv", "cell")
    slack = {}
    for stage, path in stages.items():
        table = read_table(f"{path}/endpoint_slack.tsv", "endpoint")
        slack[stage] = {name: float(row["slack_ps"]) for name, row in table.items()}
    made_at = {}
    for stage, path in stages.items():
        made_at.update({name: stage for name in re.findall(r"^\s*- (\S+) ", open(f"{path}/stage.def").read(), re.M)
                        if name in cells and name not in made_at})
    groups = collections.defaultdict(list)
    for name, row in cells.items():
        stage = made_at.get(name, list(stages)[-1])
        endpoints = row["endpoints"].split()
        missing = [endpoint for endpoint in endpoints if endpoint not in slack[stage]]
        if missing:
            sys.exit(f"cell_classes: {len(missing)} endpoints of {name} have no slack ahead of the {stage} repair")
        worst = min(endpoints, key=lambda endpoint: slack[stage][endpoint])
        groups[(stage, endpoint_group(worst))].append(slack[stage][worst])
    lines = ["%-12s %-24s %6s %9s %9s %9s" % ("setup repair", "path group", "cells", "worst", "median",
                                             "below 0")]
    for key in sorted(groups):
        values = sorted(groups[key])
        lines.append("%-12s %-24s %6d %9.1f %9.1f %9d" % (key[0], key[1], len(values), values[0],
                                                         values[len(values) // 2], sum(v < 0 for v in values)))
    lines.append("%-12s %-24s %6d" % ("total", "", sum(len(v) for v in groups.values())))
    lines.append("")
    lines.append("Each cell counts under the endpoint of its cone with the least setup slack (ps) on")
    lines.append("placement estimates in the database saved just ahead of the repair that made it.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", action="append", default=[], help="LABEL=DEF")
    parser.add_argument("--paths", help="DEF whose hold buffers are grouped by path")
    parser.add_argument("--repair", help="DEF=FOLDER: repair buffers of DEF by net, from the session's tables")
    parser.add_argument("--setup", help="FOLDER with setup_cells.tsv, and STAGE=FOLDER entries under --setup-stage")
    parser.add_argument("--setup-stage", action="append", default=[],
                        help="STAGE=FOLDER holding stage.def and endpoint_slack.tsv, in flow order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_outputs = read_lef_outputs(args.lef)
    lines = []

    # Cells by class at each stage
    labels = [label for label, _ in CLASSES] + ["synthesis"]
    table = collections.OrderedDict()
    for entry in args.stage:
        stage, path = entry.split("=", 1)
        components, _ = read_def(path)
        counts = collections.Counter()
        for name, master in components.items():
            label = cell_class(name, master)
            if label and label != "macros":
                counts[label] += 1
        table[stage] = counts
    if table:
        stages = list(table)
        lines.append("%-20s" % "class" + "".join("%12s" % stage for stage in stages))
        for label in labels:
            lines.append("%-20s" % label + "".join("%12d" % table[stage][label] for stage in stages))
        lines.append("%-20s" % "total" + "".join("%12d" % sum(table[stage].values()) for stage in stages))
        lines.append("")

    # Hold buffers by the path they stand on
    if args.paths:
        components, nets = read_def(args.paths)
        groups = collections.Counter(hold_paths(components, nets, lef_outputs).values())
        total = sum(groups.values())
        lines.append("%-34s %8s" % ("hold buffers by path", "count"))
        for group, count in groups.most_common():
            lines.append("%-34s %8d" % (group, count))
        lines.append("%-34s %8d" % ("total", total))

    # Electrical repair by the net it serves
    if args.repair:
        def_path, folder = args.repair.split("=", 1)
        lines.extend(repair_breakdown(def_path, folder, lef_outputs, args.lef))

    # Setup repair by the paths it changed
    if args.setup:
        stages = collections.OrderedDict(entry.split("=", 1) for entry in args.setup_stage)
        if not stages:
            sys.exit("cell_classes: --setup needs --setup-stage entries")
        lines.extend(setup_breakdown(args.setup, stages))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
