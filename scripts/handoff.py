#!/usr/bin/env python3
# ============================================================================
# handoff.py -- hand-off throughput, engine model check and manifest
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
ONE_RC_SET = ("The kit has one extraction model (rcx_patterns.rules), so the routed block has one set of "
              "parasitics, which serves SS and FF alike.")


class Failure(Exception):
    pass


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    if path.stat().st_size == 0:
        raise Failure(f"empty {path}")
    return path


def written(path):
    stamp = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def write_text(path, text):
    """Write through a temporary file, so that a failed run leaves no half file."""
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_name(path.name + ".new")
    temporary.write_text(text)
    os.replace(temporary, path)


# ============================================================================
# Throughput
# ============================================================================

def throughput(args):
    log = need_file(args.log)
    sources = [Path(source) for source in args.sources]
    for source in sources:
        need_file(source)

    # Judged as the bench targets judge a run
    lines = log.read_text(errors="replace").splitlines()
    kept = [line for line in lines if not line.startswith("- ") and not line.startswith("run time")]
    if not kept or kept[-1] != "BENCH PASS":
        raise Failure(f"{log} does not end with BENCH PASS")
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or line.startswith("ERROR"):
            raise Failure(f"{log}: {line}")

    figures = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "FIGURE":
            if len(words) != 3:
                raise Failure(f"{log}: unreadable line '{line}'")
            figures[words[1]] = words[2]
    for key in ("macs_per_cycle", "k", "stall_cycles"):
        if key not in figures:
            raise Failure(f"{log}: no FIGURE {key}")
    try:
        rate, k, stalls = float(figures["macs_per_cycle"]), int(figures["k"]), int(figures["stall_cycles"])
    except ValueError:
        raise Failure(f"{log}: a FIGURE of the workload is no number")

    # The log must have been written from the sources of this checkout
    newest = max(sources, key=lambda source: source.stat().st_mtime)
    if newest.stat().st_mtime > log.stat().st_mtime:
        raise Failure(f"{log} is older than {newest}: run the workload again")
    changed = git("status", "--porcelain", "--", *map(str, sources))
    last = git("log", "-1", "--format=%h %cs", "--", *map(str, sources))
    commit = git("describe", "--always", "--dirty")
    target = 64 * k

    rows = [
        ("commit", commit),
        ("bench sources", f"last changed in {last}, "
                          + ("changed in the work tree" if changed else "unchanged in the work tree")),
        ("log", f"{log} ({written(log)})"),
        ("result", "BENCH PASS"),
        ("target", f"64 x K = {target} MACs a cycle, no stall"),
    ]
    text = ["Sustained workload at reduction length 8 x K (+test=workload)", ""]
    text += [f"{name:<15}{value}" for name, value in rows]
    text += [""]
    text += [line for line in lines if line.startswith("FIGURE")]
    if rate < target or stalls != 0:
        text += ["", "The run falls short of the target."]
    write_text(args.out, "\n".join(text) + "\n")
    print("\n".join(text))
    return 0


# ============================================================================
# Engine model against flat timing
# ============================================================================

def brace_end(text, start):
    """Index just past the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure("unbalanced braces")


def groups(text, header):
    """Bodies of every group whose header matches, such as timing()."""
    bodies = []
    for match in re.finditer(header + r"\s*\{", text):
        start = match.end() - 1
        bodies.append(text[start + 1:brace_end(text, start) - 1])
    return bodies


def numbers(text):
    return [float(value) for value in re.sub(r'[\\"\s]', "", text).split(",") if value]


class Liberty:
    def __init__(self, path):
        self.path = need_file(path)
        self.text = self.path.read_text()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", self.text):
            start = match.end() - 1
            body = self.text[start + 1:brace_end(self.text, start) - 1]
            variables = re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body)
            indices = dict(re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", body))
            self.templates[match.group(1)] = [(name, numbers(indices[number])) for number, name in variables]

    def pin(self, name):
        pins = groups(self.text, r'pin\("' + re.escape(name) + r'"\)')
        if len(pins) != 1:
            raise Failure(f"{self.path}: {len(pins)} groups for pin {name}")
        return pins[0]

    def capacitance(self, name):
        match = re.search(r"^\s*capacitance\s*:\s*([0-9.]+)\s*;", self.pin(name), re.M)
        if not match:
            raise Failure(f"{self.path}: pin {name} has no capacitance")
        return float(match.group(1))

    def arcs(self, name):
        found = []
        for body in groups(self.pin(name), r"timing\(\)"):
            arc = {"related_pin": None, "timing_type": None, "sdf_cond": None, "tables": {}}
            for key in ("related_pin", "timing_type", "sdf_cond"):
                match = re.search(key + r'\s*:\s*"?([^";]*)"?\s*;', body)
                if match:
                    arc[key] = match.group(1)
            for match in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);\s*\}", body, re.S):
                arc["tables"][match.group(1)] = (match.group(2), match.group(3))
            found.append(arc)
        return found

    def lookup(self, table, point):
        template, raw = table
        values = numbers(raw)
        if template == "scalar":
            return values[0]
        if template not in self.templates:
            raise Failure(f"{self.path}: no table template {template}")
        axes = self.templates[template]
        for name, _ in axes:
            if name not in point:
                raise Failure(f"{self.path}: no value for {name}")
        if len(axes) == 1:
            return interpolate(axes[0][1], values, point[axes[0][0]])
        (name_1, index_1), (name_2, index_2) = axes
        rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
        column = [interpolate(index_2, row, point[name_2]) for row in rows]
        return interpolate(index_1, column, point[name_1])


def interpolate(index, values, at):
    """Linear in each segment, and straight on past either end."""
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and at > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    share = (at - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def model_value(liberty, port, check, clock_slew, data_slew, load):
    """The model's setup or hold at an input, or its late or early clock-to-output."""
    arcs = [arc for arc in liberty.arcs(port) if arc["related_pin"] == "clk"]
    if check in ("setup", "hold"):
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
        kind = f"{check}_rising"
        chosen = [arc for arc in arcs if arc["timing_type"] == kind]
        names = ("rise_constraint", "fall_constraint")
        pick = max
    else:
        # The load axis counts the model pin's own capacitance
        total = load + liberty.capacitance(port)
        point = {"input_net_transition": clock_slew, "total_output_net_capacitance": total}
        kind = "rising_edge"
        # The early delays are the groups that carry an sdf_cond
        early = check == "early"
        chosen = [arc for arc in arcs if arc["timing_type"] == kind and (arc["sdf_cond"] is not None) == early]
        names = ("cell_rise", "cell_fall")
        pick = min if early else max
    if len(chosen) != 1:
        raise Failure(f"{liberty.path}: {len(chosen)} {kind} groups for {port} ({check})")
    tables = chosen[0]["tables"]
    for name in names:
        if name not in tables:
            raise Failure(f"{liberty.path}: {port} {kind} has no {name}")
    return pick(liberty.lookup(tables[name], point) for name in names)


def read_ports(path):
    """Port figures of one flat session: {port: (direction, {check: ps}, clock slew, data slew)}."""
    ports = {}
    for line in need_file(path).read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "input" and words[2] == "setup" and words[4] == "hold":
                ports[words[1]] = ("input", {"setup": float(words[3]), "hold": float(words[5])},
                                   float(words[9]), float(words[7]))
            elif words[0] == "output" and words[2] == "late" and words[4] == "early":
                ports[words[1]] = ("output", {"late": float(words[3]), "early": float(words[5])},
                                   float(words[7]), 0.0)
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Failure(f"{path}: unreadable line '{line}'")
    if not ports:
        raise Failure(f"{path} holds no port")
    return ports


def output_load(sdc):
    loads = re.findall(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", need_file(sdc).read_text(), re.M)
    if len(loads) != 1:
        raise Failure(f"{sdc}: expected one set_load on all outputs, found {len(loads)}")
    return float(loads[0])


def model_check(args):
    work = Path(args.work)
    load = output_load(args.sdc)
    libraries = {corner: Liberty(Path(args.views) / f"gemm_engine_{corner}.lib") for corner in CORNERS}
    terms = {corner: read_ports(work / f"ports_model_{corner}.txt") for corner in CORNERS}
    signed = {corner: read_ports(work / f"ports_signoff_{corner}.txt") for corner in CORNERS}

    # The model on its own terms: no drivers and no uncertainty
    worst = 0.0
    faults = []
    for corner in CORNERS:
        for port, (direction, checks, clock_slew, data_slew) in terms[corner].items():
            for check, flat in checks.items():
                model = model_value(libraries[corner], port, check, clock_slew, data_slew, load)
                worst = max(worst, abs(model - flat))
                if abs(model - flat) > args.tolerance:
                    faults.append(f"{corner} {port} {check}: model {model:.2f} ps, flat {flat:.2f} ps")

    # The model against flat timing as signed off
    ports = list(signed[CORNERS[0]])
    for corner in CORNERS:
        if list(signed[corner]) != ports or list(terms[corner]) != ports:
            raise Failure(f"the port figures of corner {corner} name other ports")
    header = f"{'port':<14}{'check':<7}" + "".join(
        f"{corner.upper() + ' ' + column:>12}" for corner in CORNERS for column in ("model", "flat", "diff"))
    rows = []
    for port in ports:
        direction, checks, _, _ = signed[CORNERS[0]][port]
        for check in checks:
            cells = []
            for corner in CORNERS:
                _, corner_checks, clock_slew, data_slew = signed[corner][port]
                model = model_value(libraries[corner], port, check, clock_slew, data_slew, load)
                flat = corner_checks[check]
                cells += [f"{model:12.1f}", f"{flat:12.1f}", f"{flat - model:+12.1f}"]
            rows.append(f"{port:<14}{check:<7}" + "".join(cells))

    text = [
        "Engine timing model against flat timing at the ports, in ps",
        "",
        "Inputs give the setup and hold that a port needs around the clock edge at clk (setup before it,",
        "hold after it). Outputs give the latest and earliest arrival after that edge. The model column is",
        "the engine's Liberty at the port and clock slews of the flat session, with the constraints'",
        f"{load:g} fF load on the outputs. The flat column is flat timing of the routed top with all 16 tiles",
        "and their parasitics, in mode func, as signed off: BUFx2 drivers on the inputs and BUFx4 on clk,",
        "5% OCV, and clock uncertainty of 38 ps (setup) and 8 ps (hold).",
        "",
        header,
        *rows,
        "",
        "The model's setup and hold carry the 5% derate but no clock uncertainty, and its clock-to-output",
        "arcs carry no derate. The chip's constraints add both, which accounts for most of each difference;",
        "the rest comes from the drivers on clk and the inputs.",
        "",
        f"On its own terms (no drivers, no clock uncertainty, outputs without derate) the model matches flat",
        f"timing within {worst:.2f} ps at every port above and both corners (tolerance {args.tolerance:g} ps).",
    ]
    text += [f"miss: {fault}" for fault in faults]
    text.append("MODEL CHECK " + ("FAIL" if faults else "PASS"))
    write_text(args.out, "\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if faults else 0


# ============================================================================
# Manifest
# ============================================================================

def expected(build):
    """Each hand-off file with the runs that wrote it and the database it comes from."""
    tile_views = f"{build}/tile/views"
    tile_flow = f"{build}/tile/flow"
    engine_flow = f"{build}/engine/flow"
    logs = f"{build}/handoff/logs"
    flat_logs = [f"{build}/flat/logs/timing_{mode}_{corner}.log" for mode in MODES for corner in CORNERS]
    flat_source = (f"{engine_flow}/final.v and final.spef with 16 copies of "
                   f"{tile_views}/gemm_tile.v and gemm_tile.spef")
    model_note = "written from the constraints in mode flow, without set_driving_cell"
    entries = [
        ("gemm_tile/gemm_tile.lef", [f"{tile_views}/ss.log"], f"{tile_flow}/final.odb", "", "", "abstract"),
        ("gemm_tile/gemm_tile_ss.lib", [f"{tile_views}/ss.log"], f"{tile_flow}/final.odb", "ss", "",
         model_note),
        ("gemm_tile/gemm_tile_ff.lib", [f"{tile_views}/ff.log"], f"{tile_flow}/final.odb", "ff", "",
         model_note),
        ("gemm_tile/gemm_tile.v", [f"{tile_flow}/10_final.log"], f"{tile_flow}/final.odb", "", "", ""),
        ("gemm_tile/gemm_tile.spef", [f"{tile_flow}/10_final.log"], f"{tile_flow}/final.odb", "ss ff", "",
         ONE_RC_SET),
        ("gemm_tile/gemm_tile.gds", [f"{tile_flow}/gds.log"], f"{tile_flow}/final.odb", "", "", ""),
        ("gemm_tile/gemm_tile.odb", [f"{tile_flow}/10_final.log"], f"{tile_flow}/final.odb", "", "",
         "routed database, the base of a metal-only fix"),
        ("gemm_tile/gemm_tile.def", [f"{tile_flow}/10_final.log"], f"{tile_flow}/final.odb", "", "",
         "routed database, the base of a metal-only fix"),
        ("gemm_engine/gemm_engine.odb", [f"{engine_flow}/10_final.log"], f"{engine_flow}/final.odb", "", "", ""),
        ("gemm_engine/gemm_engine.def", [f"{engine_flow}/10_final.log"], f"{engine_flow}/final.odb", "", "", ""),
        ("gemm_engine/gemm_engine.v", [f"{engine_flow}/10_final.log"], f"{engine_flow}/final.odb", "", "", ""),
        ("gemm_engine/gemm_engine.spef", [f"{engine_flow}/10_final.log"], f"{engine_flow}/final.odb", "ss ff", "",
         ONE_RC_SET),
        ("gemm_engine/gemm_engine.gds", [f"{engine_flow}/gds.log"], f"{engine_flow}/final.odb", "", "",
         "the history SRAM is an empty cell, a black box"),
        ("gemm_engine/gemm_engine.lef", [f"{logs}/engine_abstract.log"], f"{engine_flow}/final.odb", "", "",
         "abstract"),
    ]
    for level, database in (("tile", f"{tile_flow}/final.odb"), ("engine", f"{engine_flow}/final.odb")):
        for mode in MODES:
            entries.append((f"gemm_{level}/gemm_{level}_{mode}.sdc", [f"{logs}/{level}_{mode}.log"], database,
                            "ss ff", mode, "as read, with the port budgets' reference register resolved"))
    for corner in CORNERS:
        entries.append((f"gemm_engine/gemm_engine_{corner}.lib", [f"{logs}/engine_model_{corner}.log"],
                        flat_source, corner, "", model_note + ", flat with every tile"))
    for mode in MODES:
        for corner in CORNERS:
            session = [f"{build}/flat/logs/timing_{mode}_{corner}.log"]
            for name in ("timing", "hops"):
                entries.append((f"flat/{name}_{mode}_{corner}.txt", session, flat_source, corner, mode, ""))
            for name in ("setup", "hold"):
                entries.append((f"flat/{name}_{mode}_{corner}.rpt", session, flat_source, corner, mode, ""))
    func_sessions = [f"{build}/flat/logs/timing_func_{corner}.log" for corner in CORNERS]
    for corner in CORNERS:
        entries.append((f"flat/clock_{corner}.txt", [f"{build}/flat/logs/timing_func_{corner}.log"], flat_source,
                        corner, "func", "clock arrival at every flop of both levels"))
    entries += [
        ("flat/summary.txt", flat_logs, flat_source, "ss ff", "func shift", "flat timing verdict"),
        ("flat/clock_summary.txt", func_sessions, flat_source, "ss ff", "func", "clock check across both levels"),
        ("flat/inputs.txt", flat_logs, flat_source, "", "", ""),
        ("engine_model_check.txt",
         [f"{logs}/engine_model_{corner}.log" for corner in CORNERS]
         + [f"{logs}/engine_ports_{corner}.log" for corner in CORNERS], flat_source, "ss ff", "func", ""),
        ("throughput.txt", [f"{build}/bench/sim/workload.log"], "", "", "", "RTL bench +test=workload"),
    ]
    return entries


def stamp_changes(stamps):
    """Stage stamps whose recorded inputs differ from the files as they are now."""
    changes = {}
    for stamp in stamps:
        for line in need_file(stamp).read_text().splitlines():
            match = re.match(r"^([0-9a-f]{64})  (.+)$", line)
            if not match:
                continue
            digest, name = match.groups()
            path = Path(name)
            if not path.is_file():
                changes.setdefault(str(stamp), []).append(f"{name} (missing)")
            elif sha256(path) != digest:
                changes.setdefault(str(stamp), []).append(name)
    return changes


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            total.update(block)
    return total.hexdigest()


def manifest(args):
    out = Path(args.out)
    build = args.build
    commit = git("describe", "--always", "--dirty")

    # Whether each level's database was built from the inputs of this checkout
    levels = {
        "gemm_tile": [f"{build}/tile/synth/inputs.sha", *sorted(Path(build, "tile/flow").glob("*.sha"))],
        "gemm_engine": [f"{build}/engine/views/inputs.sha", f"{build}/engine/synth/inputs.sha",
                        *sorted(Path(build, "engine/flow").glob("*.sha"))],
    }
    sources = {}
    for level, stamps in levels.items():
        sources[level] = {"stamps": len(stamps), "inputs_changed_since_build": stamp_changes(stamps)}

    files = []
    for name, runs, database, corners, modes, note in expected(build):
        path = need_file(out / name)
        for run in runs:
            need_file(run)
        changed = set()
        for level, marker in (("gemm_tile", "/tile/"), ("gemm_engine", "/engine/")):
            if marker in database:
                for names in sources[level]["inputs_changed_since_build"].values():
                    changed.update(names)
        files.append({"file": name, "bytes": path.stat().st_size, "sha256": sha256(path), "commit": commit,
                      "runs": runs, "database": database, "inputs_changed_since_build": sorted(changed),
                      "corners": corners, "modes": modes, "note": note})

    record = {"design": "gemm_engine", "commit": commit,
              "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
              "sources": sources, "files": files}
    write_text(out / "manifest.json", json.dumps(record, indent=2) + "\n")

    print(f"hand-off of gemm_engine at {commit}, {len(files)} files")
    for entry in files:
        print(f"  {entry['file']:<34}{entry['bytes']:>12}  {entry['sha256'][:16]}  {entry['runs'][0]}")
    for level, source in sources.items():
        for stamp, names in source["inputs_changed_since_build"].items():
            print(f"  {level}: {stamp} was taken before {', '.join(names)} changed")
    return 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("throughput", help="FIGURE lines of the workload run")
    command.add_argument("--log", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--sources", nargs="+", required=True, help="bench and RTL files of the run")

    command = commands.add_parser("model-check", help="engine Liberty against flat timing at its ports")
    command.add_argument("--views", required=True, help="folder of gemm_engine_ss.lib and gemm_engine_ff.lib")
    command.add_argument("--work", required=True, help="folder of the port figure files")
    command.add_argument("--sdc", required=True, help="engine constraints, for the output load")
    command.add_argument("--tolerance", type=float, default=1.0, help="ps, model on its own terms")
    command.add_argument("--out", required=True)

    command = commands.add_parser("manifest", help="list, size and SHA-256 of every hand-off file")
    command.add_argument("--out", required=True, help="hand-off folder")
    command.add_argument("--build", default="build")

    args = parser.parse_args()
    try:
        return {"throughput": throughput, "model-check": model_check, "manifest": manifest}[args.command](args)
    except Failure as failure:
        print(f"HANDOFF ERROR: {failure}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
