#!/usr/bin/env python3
# ============================================================================
# flat_timing.py -- flat timing of the engine with all 16 tiles
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GRID = 4

# Each hop kind with the step from sender to receiver, and the mode in
# which every one of its paths must be timed
HOP_KINDS = {
    "a":     ((0, 1), "func"),
    "reset": ((0, 1), "func"),
    "b":     ((1, 0), "func"),
    "drain": ((-1, 0), "func"),
    "scan":  ((1, 0), "shift"),
}

PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s")
PHYSICAL_LINE = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
PATH_GROUPS = ("registers", "inputs", "outputs", "sram", "scan_en", "test_mode")

# Path groups that the shift mode must time, since it leaves both test
# controls free
SHIFT_GROUPS = ("scan_en", "test_mode")
STAGE_DATABASE = re.compile(r"^(\d+)_(\w+)\.odb$")
UNTIMED = 1e20


class Failure(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def tile_inputs(build):
    """The routed tile's netlist and parasitics, hand-off views first."""
    for netlist, spef in ((build / "tile/views/gemm_tile.v", build / "tile/views/gemm_tile.spef"),
                          (build / "tile/flow/final.v", build / "tile/flow/final.spef")):
        if netlist.parent.is_dir() and (netlist.exists() or spef.exists()):
            missing = [str(path) for path in (netlist, spef) if not path.exists()]
            if missing:
                raise Failure(f"routed tile incomplete, missing {', '.join(missing)}")
            return netlist, spef
    raise Failure(f"no routed tile netlist and SPEF under {build / 'tile'}")


def top_inputs(build):
    """The newest stage of the top, with its own parasitics when routed."""
    flow = build / "engine/flow"
    stages = []
    for path in flow.glob("*.odb"):
        match = STAGE_DATABASE.match(path.name)
        if path.name == "final.odb":
            stages.append((1000, "final", path))
        elif match:
            stages.append((int(match.group(1)), path.stem, path))

    if (flow / "final.v").exists() and (flow / "final.spef").exists():
        top = {"stage": "final", "parasitics": "routed", "netlist": flow / "final.v",
               "spef": flow / "final.spef", "database": None}
        rank = 1000
    elif stages:
        rank, stage, database = max(stages)
        routed = stage == "final" or stage.endswith("_route")
        top = {"stage": stage, "parasitics": "extracted" if routed else "estimated",
               "netlist": None, "spef": None, "database": database}
    else:
        raise Failure(f"no database of the top in {flow}")

    # A stage older than an earlier one is left from a previous build
    used = [path for path in (top["netlist"], top["spef"], top["database"]) if path]
    written = min(path.stat().st_mtime for path in used)
    for earlier, name, path in stages:
        if earlier < rank and name != "final" and path.stat().st_mtime > written:
            raise Failure(f"{path.name} is newer than {used[0].name}: the top is being rebuilt")
    return top


def strip_physical(source, target):
    """Copy a netlist without taps, fillers and decaps, which have no timing."""
    kept = []
    with open(source) as lines:
        for line in lines:
            if PHYSICAL_CELL.match(line):
                if not PHYSICAL_LINE.match(line):
                    raise Failure(f"{source}: physical cell with connections: {line.strip()}")
                continue
            kept.append(line)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(kept))


def spef_design(path):
    """The design named in a SPEF header, which must be a SPEF at all."""
    with open(path, errors="replace") as lines:
        head = [next(lines, "") for _ in range(20)]
    if not head[0].startswith("*SPEF"):
        raise Failure(f"{path} is no SPEF file")
    for line in head:
        if line.startswith("*DESIGN"):
            return line.split()[1].strip('"')
    raise Failure(f"{path} names no design")


def digest(paths, extra):
    total = hashlib.sha256(extra.encode())
    for path in sorted(str(path) for path in paths):
        total.update(path.encode())
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                total.update(block)
    return total.hexdigest()


# ============================================================================
# Sessions
# ============================================================================

def run_session(command, script, env, log):
    """One tool session; its time and peak memory, or a failure."""
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command + [script], env=env, stdout=output, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.time() - start
    code = os.waitstatus_to_exitcode(status)
    process.returncode = code
    memory = usage.ru_maxrss / 1024 / 1024
    print(f"  {log.stem:<22} {seconds:6.1f} s {memory:5.1f} GB  exit {code}")
    if code != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{script} stopped (exit {code}), see {log}:\n    " + "\n    ".join(tail))
    return seconds, memory


def run_all(args):
    build = Path(args.build)
    out = Path(args.out)
    command = shlex.split(args.pnr)
    tile_netlist, tile_spef = tile_inputs(build)
    top = top_inputs(build)
    flow_files = sorted(Path("flow/flat").glob("*.tcl")) + [Path(args.hook), Path(args.sdc), Path(args.tile_sdc),
                                                            Path(__file__)]

    if spef_design(tile_spef) != "gemm_tile":
        raise Failure(f"{tile_spef} describes {spef_design(tile_spef)}, not gemm_tile")

    inputs = [tile_netlist, tile_spef, *flow_files]
    if top["database"]:
        inputs += [top["database"], *args.prep_inputs]
    else:
        inputs += [top["netlist"], top["spef"]]
    stamp = digest(inputs, args.pnr + top["stage"])
    stamp_file = out / "sessions.sha"
    results = [out / f"timing_{mode}_{corner}.txt" for mode in MODES for corner in CORNERS]
    if stamp_file.exists() and stamp_file.read_text() == stamp and all(path.exists() for path in results):
        print(f"flat timing sessions up to date ({top['stage']})")
        return

    for pattern in ("timing_*.txt", "hops_*.txt", "clock_*.txt", "inputs.txt", "*summary.txt"):
        for old in out.glob(pattern):
            old.unlink()
    stamp_file.unlink(missing_ok=True)
    out.mkdir(parents=True, exist_ok=True)

    env = dict(os.environ, THREADS=str(args.threads), FLAT_OUT=str(out), FLAT_HOOK=args.hook,
               FLAT_SDC=args.sdc, FLAT_TOP_STAGE=top["stage"], FLAT_TOP_PARASITICS=top["parasitics"])
    print(f"top stage {top['stage']}, parasitics {top['parasitics']}")

    # Top netlist and parasitics of an unrouted stage
    if top["database"]:
        top_netlist = out / "top/gemm_engine.v"
        top_spef = out / "top/gemm_engine.spef"
        top_netlist.parent.mkdir(parents=True, exist_ok=True)
        run_session(command, "flow/flat/top_parasitics.tcl",
                    dict(env, FLOW_VT=args.vt, ENGINE_HOOK=args.engine_hook, TILE_VIEWS=args.tile_views,
                         FLAT_TOP_DATABASE=str(top["database"]), FLAT_TOP_NETLIST=str(top_netlist),
                         FLAT_TOP_SPEF=str(top_spef)),
                    out / "logs/top_parasitics.log")
    else:
        top_netlist, top_spef = top["netlist"], top["spef"]
    if spef_design(top_spef) != "gemm_engine":
        raise Failure(f"{top_spef} describes {spef_design(top_spef)}, not gemm_engine")

    # Netlists without physical cells
    flat_top = out / "netlist/gemm_engine.v"
    flat_tile = out / "netlist/gemm_tile.v"
    strip_physical(top_netlist, flat_top)
    strip_physical(tile_netlist, flat_tile)
    env.update(FLAT_TOP_NETLIST=str(flat_top), FLAT_TOP_SPEF=str(top_spef),
               FLAT_TILE_NETLIST=str(flat_tile), FLAT_TILE_SPEF=str(tile_spef))

    run_session(command, "flow/flat/tile_parasitics.tcl",
                dict(env, FLAT_CORNER="ss", SIGNOFF_MODE="func", FLAT_TILE_SDC=args.tile_sdc),
                out / "logs/tile_parasitics.log")

    # One session for each mode and corner
    for mode in MODES:
        for corner in CORNERS:
            run_session(command, "flow/flat/timing.tcl", dict(env, SIGNOFF_MODE=mode, FLAT_CORNER=corner),
                        out / f"logs/timing_{mode}_{corner}.log")
            if not (out / f"timing_{mode}_{corner}.txt").exists():
                raise Failure(f"session {mode} {corner} wrote no figures")

    source = top["database"] or top["netlist"]
    (out / "inputs.txt").write_text(f"top {source}\ntile_netlist {tile_netlist}\ntile_spef {tile_spef}\n")
    stamp_file.write_text(stamp)


# ============================================================================
# Judgement
# ============================================================================

def read_figures(path, keys=None):
    if not path.exists():
        raise Failure(f"missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 2:
            raise Failure(f"{path}: unreadable line '{line}'")
        figures[words[0]] = words[1:]
    if keys is None:
        keys = ["top_stage", "top_parasitics", "top_tree", "setup_slack_ps", "hold_slack_ps", "setup_tns_ps",
                "hold_tns_ps", "port_reference"]
        keys += [f"{group}_{side}_ps" for group in PATH_GROUPS for side in ("setup", "hold")]
    for key in keys:
        if key not in figures:
            raise Failure(f"{path}: no {key}")
    return figures


def slack_value(text, where):
    if text == "untimed":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: slack '{text}' is no number")
    return None if abs(value) >= UNTIMED else value


def expected_hops():
    pairs = []
    for kind, ((row_step, column_step), _) in HOP_KINDS.items():
        for row in range(GRID):
            for column in range(GRID):
                to_row, to_column = row + row_step, column + column_step
                if 0 <= to_row < GRID and 0 <= to_column < GRID:
                    pairs.append((kind, f"u_tile_{row}_{column}", f"u_tile_{to_row}_{to_column}"))
    return pairs


def read_hops(path):
    if not path.exists():
        raise Failure(f"missing {path}")
    hops = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 9 or words[0] not in HOP_KINDS:
            raise Failure(f"{path}: unreadable line '{line}'")
        kind, sender, receiver = words[:3]
        hops[(kind, sender, receiver)] = (slack_value(words[3], path), slack_value(words[6], path),
                                          words[4:6], words[7:9])
    return hops


def show(value):
    return "untimed" if value is None else f"{value:.1f}"


def judge(args):
    out = Path(args.out)
    misses = []
    lines = ["Flat timing of gemm_engine with its 16 tiles", ""]

    figures = {(mode, corner): read_figures(out / f"timing_{mode}_{corner}.txt")
               for mode in MODES for corner in CORNERS}
    first = figures[(MODES[0], CORNERS[0])]
    stage = first["top_stage"][0]
    parasitics = first["top_parasitics"][0]
    tree = all(item["top_tree"][0] == "1" for item in figures.values())

    source = {"routed": "the top's own extracted SPEF",
              "extracted": "extracted here from the routed database",
              "estimated": "estimated from placement"}[parasitics]
    inputs = read_figures(out / "inputs.txt", ("top", "tile_netlist", "tile_spef"))
    lines.append(f"{'top stage':<18}{stage}, parasitics {source}")
    lines.append(f"{'top source':<18}{inputs['top'][0]}")
    lines.append(f"{'tile netlist':<18}{inputs['tile_netlist'][0]}")
    lines.append(f"{'tile parasitics':<18}{inputs['tile_spef'][0]}")
    lines.append(f"{'top clock tree':<18}" + ("built, clocks propagated at both levels" if tree
                                             else "none, so every clock is ideal at both levels"))
    lines.append(f"{'required slack':<18}{args.min_slack:.1f} ps")
    lines.append("")
    if parasitics == "estimated" or not tree:
        reasons = (["the top is not routed"] if parasitics == "estimated" else []) + \
                  ([] if tree else ["its clock has no tree"])
        lines.append(f"Every figure is an estimate, because {' and '.join(reasons)}.")
    lines.append("Paths through the history SRAM rest on its typical view with a 10% derate, "
                 "so the SRAM columns are estimates.")
    lines.append("")

    # Worst slack by mode and corner
    lines.append("Worst slack by mode and corner, in ps")
    lines.append(f"{'mode':<7}{'corner':<8}{'setup':>10}{'setup_tns':>12}{'hold':>10}{'hold_tns':>12}  result")
    for (mode, corner), item in figures.items():
        where = f"{mode} {corner}"
        setup = slack_value(item["setup_slack_ps"][0], where)
        hold = slack_value(item["hold_slack_ps"][0], where)
        faults = []
        for label, value in (("setup", setup), ("hold", hold)):
            if value is None:
                faults.append(f"{where}: no {label} path is timed")
            elif value < args.min_slack:
                path = " -> ".join(item.get(f"{label}_path", ["?", "?"]))
                faults.append(f"{where}: worst {label} slack {value:.1f} ps ({path})")
        misses += faults
        lines.append(f"{mode:<7}{corner:<8}{show(setup):>10}{float(item['setup_tns_ps'][0]):>12.1f}"
                     f"{show(hold):>10}{float(item['hold_tns_ps'][0]):>12.1f}  {'MISS' if faults else 'met'}")
    lines.append("")

    # The same by path group, with the register that port budgets count from
    lines.append("Worst slack by path group, setup/hold in ps (sram: estimate)")
    lines.append(f"{'mode':<7}{'corner':<8}" + "".join(f"{group:>18}" for group in PATH_GROUPS)
                 + "  port budget reference (arrival ps)")
    for (mode, corner), item in figures.items():
        cells = []
        for group in PATH_GROUPS:
            setup = slack_value(item[f"{group}_setup_ps"][0], f"{mode} {corner}")
            hold = slack_value(item[f"{group}_hold_ps"][0], f"{mode} {corner}")
            cells.append(f"{show(setup)}/{show(hold)}")
            if mode == "shift" and group in SHIFT_GROUPS and (setup is None or hold is None):
                misses.append(f"{mode} {corner}: no path from {group} is timed")
        lines.append(f"{mode:<7}{corner:<8}" + "".join(f"{cell:>18}" for cell in cells)
                     + "  " + " ".join(item["port_reference"]))
    lines.append("")

    # Hops between neighbours
    hops = {(mode, corner): read_hops(out / f"hops_{mode}_{corner}.txt") for mode in MODES for corner in CORNERS}
    columns = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    lines.append("Worst hop of each kind between neighbouring tiles, setup/hold slack in ps")
    lines.append(f"{'kind':<7}{'from':<12}{'to':<12}" + "".join(f"{column:>18}" for column in columns) + "  result")
    pairs = 0
    for kind, sender, receiver in expected_hops():
        required = HOP_KINDS[kind][1]
        cells = []
        faults = []
        for mode in MODES:
            for corner in CORNERS:
                key = (kind, sender, receiver)
                if key not in hops[(mode, corner)]:
                    raise Failure(f"hops_{mode}_{corner}.txt lacks {kind} {sender} -> {receiver}")
                setup, hold, setup_path, hold_path = hops[(mode, corner)][key]
                cells.append(f"{show(setup)}/{show(hold)}")
                for label, value, path in (("setup", setup, setup_path), ("hold", hold, hold_path)):
                    if value is not None and not path[0].startswith(sender + "/"):
                        faults.append(f"{kind} {sender} -> {receiver} {mode} {corner}: worst {label} path "
                                      f"starts at {path[0]}, outside the sending tile")
                    elif value is None and mode == required:
                        faults.append(f"{kind} {sender} -> {receiver} {mode} {corner}: no {label} path is timed")
                    elif value is not None and value < args.min_slack:
                        faults.append(f"{kind} {sender} -> {receiver} {mode} {corner}: {label} slack "
                                      f"{value:.1f} ps ({' -> '.join(path)})")
        misses += faults
        pairs += kind != "scan"
        lines.append(f"{kind:<7}{sender:<12}{receiver:<12}" + "".join(f"{cell:>18}" for cell in cells)
                     + f"  {'MISS' if faults else 'met'}")
    lines.append("")
    lines.append(f"{pairs} neighbour pairs of the A, reset, B and drain hops, and "
                 f"{sum(1 for hop in expected_hops() if hop[0] == 'scan')} of the scan chains.")
    lines.append("")

    for miss in misses:
        lines.append(f"miss: {miss}")
    verdict = f"FLAT TIMING FAIL: {len(misses)} misses" if misses else "FLAT TIMING PASS"
    if parasitics == "estimated" or not tree:
        verdict += " (estimate)"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if misses else 0


# ============================================================================
# Command line
# ============================================================================

def arguments(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--pnr", required=True, help="command that runs a layout tool script")
    parser.add_argument("--hook", required=True, help="tool settings for the flat sessions")
    parser.add_argument("--engine-hook", required=True, help="tool settings of the engine stages")
    parser.add_argument("--tile-views", default="build/engine/views", help="tile views of the top's stages")
    parser.add_argument("--prep-inputs", nargs="*", default=[], help="files that the top's stages also read")
    parser.add_argument("--sdc", default="constraints/gemm_engine.sdc")
    parser.add_argument("--tile-sdc", default="constraints/gemm_tile.sdc")
    parser.add_argument("--vt", default="RVT LVT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack that passes, ps")
    parser.add_argument("--sessions-only", action="store_true", help="run the sessions and judge nothing")
    return parser.parse_args(argv)


def main():
    args = arguments()
    try:
        run_all(args)
        if args.sessions_only:
            return 0
        return judge(args)
    except Failure as failure:
        print(f"FLAT TIMING ERROR: {failure}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
