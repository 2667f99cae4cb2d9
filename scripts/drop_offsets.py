#!/usr/bin/env python3
# ============================================================================
# drop_offsets.py -- static drop at each row offset of the bump grid
# ============================================================================
"""Runs the drop estimate once for each offset of the bump rows along the
M9 straps, over one bump pitch, and fails when the worst rail at any offset
drops more than the limit of the sign-off configuration's [limits]. The
command runs the analysis of one set of sources; this script sets its
DROP_OUT to a folder of each offset, which holds VDD.vsrc and VSS.vsrc."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from bump_sources import read_sources, write_sources  # noqa: E402

PERCENT = re.compile(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%")


def limit_of(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise SystemExit(f"drop_offsets: {path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def drops_of(log):
    found = [float(match.group(1)) for line in log.read_text().splitlines()
             if (match := PERCENT.match(line.strip()))]
    if len(found) != 2:
        raise SystemExit(f"drop_offsets: {log} holds {len(found)} drop figures, not two (VDD, VSS)")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--offsets", type=float, nargs="+", required=True)
    parser.add_argument("--command", required=True, help="shell command of one analysis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit = limit_of(args.limits)
    sources = read_sources(args.config)
    rows = []
    for offset in args.offsets:
        folder = pathlib.Path(args.out) / f"y{offset:g}"
        write_sources(sources, args.supply, "VSS", folder, offset, 1.531, 357.029)
        log = folder / "drop.log"
        with open(log, "w") as handle:
            result = subprocess.run(args.command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    env={**os.environ, "DROP_OUT": str(folder)})
        if result.returncode != 0:
            raise SystemExit(f"drop_offsets: the analysis at {offset:g} um ended with {result.returncode}, see {log}")
        vdd, vss = drops_of(log)
        rows.append((offset, vdd, vss))
        print(f"row offset {offset:5.1f} um   VDD {vdd:5.2f}%   VSS {vss:5.2f}%", flush=True)

    worst = max(rows, key=lambda row: max(row[1], row[2]))
    worst_drop = max(worst[1], worst[2])
    print(f"worst {worst_drop:.2f}% at a row offset of {worst[0]:g} um, limit {limit:g}%")
    if worst_drop > limit:
        print("DROP OFFSETS FAIL")
        return 1
    print("DROP OFFSETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
