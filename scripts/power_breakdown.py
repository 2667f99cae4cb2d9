#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py -- sign-off power by unit and kind
# ============================================================================

import argparse
import collections
import os
import re
import sys

from cell_classes import CELL_OUTPUTS, hold_paths, read_def, read_lef_outputs

# ============================================================================
# Groups
# ============================================================================

# Registers name their unit; the first pattern that matches wins.
TILE_REGISTERS = [
    ("hop registers", r"(a_out_data|a_out_ctrl|b_out_data|rst_n)\b"),
    ("lane products (p1)", r"gen_row.*u_core\.p1_"),
    ("lane alignment (p2)", r"gen_row.*u_core\.p2_"),
    ("lane loop sum (r1)", r"gen_row.*u_core\.r1_"),
    ("lane round and accumulator", r"gen_row.*u_lane\.(acc|u_core\.result_fresh)"),
    ("lane shadows", r"gen_row.*gen_shadow"),
    ("drain", r"u_drain\."),
]

ENGINE_REGISTERS = [
    ("A feeder buffer", r"u_feed_a\.u_buffer"),
    ("A feeder row delays", r"u_feed_a\."),
    ("B feeder buffer", r"u_feed_b\.u_buffer"),
    ("B feeder column delays", r"u_feed_b\."),
    ("issue", r"u_issue\."),
    ("command and responses", r"u_control\.u_command\."),
    ("job contexts", r"u_control\.u_jobs\."),
    ("amax history", r"u_control\.u_history\."),
    ("reset", r"u_control\.u_reset\."),
    ("bank queues", r"u_output\.g_bank"),
    ("transpose", r"u_output\.u_transpose"),
    ("dequantize and cast", r"u_output\.g_column"),
    ("amax reduction", r"u_output\.u_amax"),
    ("output slots", r"u_output\.g_slot"),
    ("output deskew", r"u_output\.g_deskew"),
    ("output control", r"u_output\."),
]

# Cells that the flow adds, by their names
ADDED = [
    ("clock gates", r".*u_icg$"),
    ("clock tree", r"(clkbuf_|clkload|cts_|delaybuf_|clk_)"),
    ("input port buffers", r"input\d+$"),
    ("output port buffers", r"output\d+$"),
    ("electrical repair", r"(rebuffer|split|wire|max_cap|max_length|load_slew|fanout)\d+$"),
]

FLOP_PREFIXES = ("SDF", "DFF")
FLOP_DATA_PINS = {"D"}
SCAN_PINS = {"SI", "SE"}
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and macro not in sizes:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {path}:{number}: cannot read '{line.strip()}'")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power_breakdown: {path}:{number}: cannot read '{line.strip()}'")
            table[fields[0]] = (fields[1], values)
    if not table:
        sys.exit(f"power_breakdown: no instances in {path}")
    return table


def first_match(rules, name):
    for label, pattern in rules:
        if re.match(pattern, name):
            return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "engine"], required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout's DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.instances, args.def_path] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"power_breakdown: missing file {path}")
    power = read_instances(args.instances)
    components, nets = read_def(args.def_path)
    lef_outputs = read_lef_outputs(args.lef)
    sizes = read_lef_sizes(args.lef)
    registers = TILE_REGISTERS if args.level == "tile" else ENGINE_REGISTERS

    # Layout and power table must hold the same cells
    placed = {name.replace("\\", ""): master for name, master in components.items()
              if not master.startswith(SKIPPED)}
    counted = {name for name, (cell, _) in power.items() if not cell.startswith(SKIPPED)}
    missing = sorted(set(placed) - counted)
    extra = sorted(counted - set(placed))
    if missing or extra:
        sys.exit(f"power_breakdown: {len(missing)} cells of the layout lack power "
                 f"({missing[:3]}), {len(extra)} powered cells are not in the layout ({extra[:3]})")
    for name, master in placed.items():
        if master not in sizes:
            sys.exit(f"power_breakdown: no LEF size for {master} ({name})")

    # Connectivity
    driver_of = {}
    sinks = collections.defaultdict(list)
    out_net = collections.defaultdict(list)
    port_nets = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets.add(net)
                continue
            inst = inst.replace("\\", "")
            master = placed.get(inst)
            if master is None:
                continue
            bare = re.sub(r"\[\d+\]$", "", pin)
            if pin in CELL_OUTPUTS or bare in lef_outputs.get(master, ()):
                driver_of[net] = inst
                out_net[inst].append(net)
            else:
                sinks[net].append((inst, pin))

    # Direct groups: registers, clock cells, macros and the flow's cells
    holds = {}
    if args.level == "engine":
        holds = {name.replace("\\", ""): "hold buffers: " + group
                 for name, group in hold_paths(components, nets, lef_outputs).items()}
    # A spare that a fix took into use drives a load. It stays a class of its
    # own, and passes the logic ahead of it on to what it drives.
    def in_use(name):
        return not placed[name].startswith("TIE") and any(sinks.get(net) for net in out_net[name])

    group_of = {}
    for name, master in placed.items():
        if name.startswith("spare_"):
            group_of[name] = "spare cells in use" if in_use(name) else "spare cells"
        elif name in holds:
            group_of[name] = holds[name]
        elif re.match(r"hold\d+$", name):
            group_of[name] = "hold buffers"
        elif master.startswith(FLOP_PREFIXES):
            group_of[name] = first_match(registers, name)
        elif master.startswith("gemm_tile"):
            group_of[name] = "tiles (macro)"
        elif master.startswith("fakeram"):
            group_of[name] = "SRAM (macro)"
        elif master.startswith("TIE"):
            group_of[name] = "tie cells"
        else:
            group_of[name] = first_match(ADDED, name)

    # Logic belongs to the nearest register, macro pin or port that it feeds
    def sink_label(inst, pin):
        master = placed[inst]
        if master.startswith(FLOP_PREFIXES):
            if pin in SCAN_PINS:
                return "scan enable and path"
            if pin in FLOP_DATA_PINS:
                return group_of[inst]
            return "clock tree"
        if group_of.get(inst) in ("clock gates", "clock tree"):
            return "clock gates"
        if master.startswith("gemm_tile"):
            return "tile inputs"
        if master.startswith("fakeram"):
            return "SRAM inputs"
        return None

    depth_label = {}

    # Buffers pass the logic ahead of them on to what they drive
    def transparent(inst):
        label = group_of.get(inst) or ""
        return label in ("electrical repair", "hold buffers", "output port buffers", "spare cells in use") or \
            label.startswith("hold buffers:")

    def nearest(inst):
        if inst in depth_label:
            return depth_label[inst]
        depth_label[inst] = None
        best = None
        for net in out_net[inst]:
            if net in port_nets:
                candidate = (0, "output ports")
                best = candidate if best is None or candidate < best else best
            for sink, pin in sinks.get(net, []):
                label = sink_label(sink, pin)
                if label is None and (group_of.get(sink) is None or transparent(sink)):
                    below = nearest(sink)
                    step = 0 if transparent(sink) else 1
                    candidate = None if below is None else (below[0] + step, below[1])
                elif label is None:
                    candidate = (1, group_of[sink])
                else:
                    candidate = (0, label)
                if candidate and (best is None or candidate < best):
                    best = candidate
        depth_label[inst] = best
        return best

    sys.setrecursionlimit(100000)
    for name in placed:
        if group_of[name] is None and not placed[name].startswith(FLOP_PREFIXES):
            found = nearest(name)
            if found is not None:
                group_of[name] = found[1]
            elif not any(sinks.get(net) or net in port_nets for net in out_net[name]):
                group_of[name] = "unloaded cells"

    # Repair and hold buffers are shown by the unit that they feed
    shown = [name for name in placed if group_of[name] in ("electrical repair", "hold buffers")]
    targets = {name: nearest(name) for name in shown}
    for name, found in targets.items():
        group_of[name] += ": " + (found[1] if found else "nothing")

    unmatched = sorted(name for name, label in group_of.items() if label is None)
    if unmatched:
        sys.exit(f"power_breakdown: {len(unmatched)} cells match no group: {unmatched[:5]}")

    # Sums by group
    rows = collections.OrderedDict()
    for name, master in placed.items():
        label = group_of[name]
        row = rows.setdefault(label, [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
        internal, switching, leakage, total = power[name][1]
        row[0] += master.startswith(FLOP_PREFIXES)
        row[1] += 1
        row[2] += sizes[master]
        row[3] += internal * 1e3
        row[4] += switching * 1e3
        row[5] += leakage * 1e3
        row[6] += total * 1e3
    grand = [sum(row[i] for row in rows.values()) for i in range(7)]

    lines = [f"Power by group, {args.level}, from {args.instances}", ""]
    header = "%-56s %7s %7s %10s %9s %9s %9s %9s %6s" % (
        "group", "flops", "cells", "area um2", "int mW", "sw mW", "leak mW", "total mW", "share")
    lines.append(header)
    for label, row in sorted(rows.items(), key=lambda item: -item[1][6]):
        lines.append("%-56s %7d %7d %10.1f %9.4f %9.4f %9.4f %9.4f %5.1f%%" % (
            label, *row, 100.0 * row[6] / grand[6] if grand[6] else 0.0))
    lines.append("%-56s %7d %7d %10.1f %9.4f %9.4f %9.4f %9.4f" % ("total", *grand))
    lines.append("")

    # Kinds of power
    kinds = collections.defaultdict(float)
    for name, master in placed.items():
        total = power[name][1][3] * 1e3
        if group_of[name] in ("clock tree", "clock gates"):
            kinds["clock network"] += total
        elif master.startswith(FLOP_PREFIXES):
            kinds["registers"] += total
        elif master.startswith(("gemm_tile", "fakeram")):
            kinds["macros (table value)"] += total
        else:
            kinds["logic and buffers"] += total
    lines.append("%-40s %9s" % ("kind", "total mW"))
    for label, value in sorted(kinds.items(), key=lambda item: -item[1]):
        lines.append("%-40s %9.4f" % (label, value))
    lines.append("")

    # Largest cells and nets
    lines.append("%-70s %-22s %-32s %9s" % ("cell", "master", "group", "uW"))
    for name in sorted(placed, key=lambda name: -power[name][1][3])[:args.top]:
        lines.append("%-70s %-22s %-32s %9.3f" % (name, placed[name], group_of[name], power[name][1][3] * 1e6))
    lines.append("")
    lines.append("%-70s %-32s %6s %9s" % ("net (switching power at its driver)", "group", "loads", "uW"))
    net_power = [(power[inst][1][1] / max(1, len(out_net[inst])), net, inst)
                 for net, inst in driver_of.items()]
    for value, net, inst in sorted(net_power, reverse=True)[:args.top]:
        lines.append("%-70s %-32s %6d %9.3f" % (net.replace("\\", ""), group_of[inst], len(sinks.get(net, [])), value * 1e6))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
