#!/usr/bin/env python3
# ============================================================================
# hold_compare.py -- the layout's hold slack against sign-off's, by endpoint
# ============================================================================
#
# Joins the layout's hold slack at FF (flow/engine/hold_ends.tcl) with the
# slack of each hold end in sign-off's timing tables at FF (functional and
# shift modes, the worse of the two), and groups the ends by where their
# worst path starts: each input port, registers (data or scan input), the
# tiles' outputs, or the tiles' inputs. For each group it prints the count,
# the spread of sign-off's slack less the layout's, and each side's least
# slack; then the same spread over ends that the layout reads under 30 ps.

import argparse
import collections
import re
import statistics
import sys

END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read_layout(path):
    ends = {}
    lines = 0
    for line in open(path):
        line = line.rstrip("\n")
        match = END_LINE.match(line)
        if match:
            ends[match.group(1)] = float(match.group(4))
            continue
        stripped = line.strip()
        if not stripped or stripped.startswith(("min_delay/hold", "Required", "Endpoint", "---", "[INFO", "[WARNING")):
            continue
        lines += 1
        if lines > 0:
            sys.exit(f"hold_compare: unparsed line in {path}: {line!r}")
    if not ends:
        sys.exit(f"hold_compare: no endpoint read from {path}")
    return ends


def read_signoff(paths):
    ends = {}
    for path in paths:
        found = 0
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[2] != "hold":
                continue
            slack = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
            found += 1
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start)
        if not found:
            sys.exit(f"hold_compare: no hold slack row in {path}")
    return ends


def group_of(start, end):
    if not start.startswith("u_"):
        return "port " + re.sub(r"\[\d+\]$", "", start)
    if start.startswith("u_tile_"):
        return "tile outputs"
    if end.startswith("u_tile_"):
        return "tile inputs"
    return "registers, scan input" if end.endswith("/SI") else "registers, data"


def spread(values):
    values = sorted(values)
    return (values[0], statistics.median(values), values[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="endpoint report of flow/engine/hold_ends.tcl")
    parser.add_argument("--signoff", required=True, nargs="+", help="sign-off's sta.tsv of each mode at FF")
    parser.add_argument("--near", type=float, default=30.0, help="layout slack (ps) under which ends count as near")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_layout(args.layout)
    signoff = read_signoff(args.signoff)
    groups = collections.defaultdict(list)
    unmatched = 0
    for end, (slack, start) in signoff.items():
        if end not in layout:
            unmatched += 1
            continue
        groups[group_of(start, end)].append((slack - layout[end], slack, layout[end]))
    if not groups:
        sys.exit("hold_compare: no endpoint is in both reports")

    lines = ["%-26s %6s %8s %8s %8s %9s %9s" % ("group", "ends", "least", "median", "most", "sign-off", "layout"),
             "%-26s %6s %8s %8s %8s %9s %9s" % ("", "", "diff ps", "diff ps", "diff ps", "least ps", "least ps")]
    near = []
    for name in sorted(groups):
        rows = groups[name]
        low, mid, high = spread([row[0] for row in rows])
        lines.append("%-26s %6d %8.2f %8.2f %8.2f %9.2f %9.2f" % (
            name, len(rows), low, mid, high, min(row[1] for row in rows), min(row[2] for row in rows)))
        if not name.startswith("port"):
            near += [row[0] for row in rows if row[2] < args.near]
    lines.append("")
    lines.append(f"diff is sign-off's slack less the layout's; {unmatched} of sign-off's {len(signoff)} hold ends"
                 f" are not in the layout's report")
    if near:
        low, mid, high = spread(near)
        lines.append(f"ends away from the ports that the layout reads under {args.near:g} ps: {len(near)},"
                     f" diff least {low:.2f}, median {mid:.2f}, most {high:.2f} ps")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
