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
    ("hold", r"hold\d+$"),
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
        return re.match(r"hold\d+$", inst) is not None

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", action="append", default=[], help="LABEL=DEF")
    parser.add_argument("--paths", help="DEF whose hold buffers are grouped by path")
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

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
