#!/usr/bin/env python3
# ============================================================================
# prove_mutant.py -- sequential proof of a mutant with Yosys and ABC
# ============================================================================
"""Prove that a mutant of tests/cases/survivors.txt changes no output of its unit."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeram7_256x32.sv"]
BMC_FRAMES = 40
BMC_SECONDS = 60
CORRESPONDENCE_FRAMES = 8


def read_mutant(name):
    for line in (ROOT / "tests/cases/survivors.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split(None, 3)
        if fields[0] == name:
            return fields[1], fields[2], fields[3]
    sys.exit(f"prove_mutant: no mutant {name} in tests/cases/survivors.txt")


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("mutant")
    parser.add_argument("--free", action="store_true", help="leave test_mode free")
    args = parser.parse_args()

    top, target, change = read_mutant(args.mutant)
    work = args.out_dir.resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "mutant").mkdir(parents=True)

    # Mutated copy
    files = json.loads((ROOT / "design.json").read_text())["files"]
    files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tests/cases").glob("*.sv"))
    mutated = work / "mutant" / Path(target).name
    with open(mutated, "w") as handle:
        subprocess.run(["sed", change, str(ROOT / target)], stdout=handle, check=True)
    if mutated.read_text() == (ROOT / target).read_text():
        sys.exit(f"prove_mutant: the change of {args.mutant} matches nothing in {target}")
    original = [str(ROOT / name) for name in files + MODELS]
    mutant = [str(mutated) if name == target else str(ROOT / name) for name in files + MODELS]

    # Miter of the two designs
    hold = ""
    if not args.free and args.mutant != "amax_job_accept":
        hold = "delete -port miter/in_test_mode\nconnect -set in_test_mode 1'b0\n"
    (work / "miter.ys").write_text(
        f"read_slang {' '.join(original)} --top {top} --ignore-assertions\n"
        f"hierarchy -top {top}\nproc\nflatten\nmemory\nopt_clean\n"
        f"rename {top} gold\ndesign -stash gold\n"
        f"read_slang {' '.join(mutant)} --top {top} --ignore-assertions\n"
        f"hierarchy -top {top}\nproc\nflatten\nmemory\nopt_clean\n"
        f"rename {top} gate\ndesign -stash gate\n"
        "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
        "miter -equiv -flatten -ignore_gold_x gold gate miter\nhierarchy -top miter\n"
        f"{hold}opt_clean\nwrite_verilog -noattr miter.v\n")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "miter.out", work, 1800):
        sys.exit(f"prove_mutant: the miter of {args.mutant} was not built, see {work}/miter.log")

    # The clock toggles at every step, so that the gated clocks and the gates'
    # latches keep their own timing. Every register starts at zero, as in the
    # sign-off command's own mutant proofs.
    header = re.search(r"module miter\((.*?)\);", (work / "miter.v").read_text(), re.S).group(1)
    ports = [port.strip() for port in header.split(",")]
    widths = {name: width for width, name in
              re.findall(r"^\s*input\s+(\[\d+:0\])?\s*(\w+);", (work / "miter.v").read_text(), re.M)}
    inputs = [port for port in ports if port not in ("trigger", "in_clk")]
    lines = [f"module proof_top(trigger, {', '.join(inputs)});", "  output trigger;"]
    lines += [f"  input {widths[port]} {port};" for port in inputs]
    lines += ["  reg clk = 1'b0;", "  always @($global_clock) clk <= !clk;",
              "  miter u_miter (.trigger(trigger), .in_clk(clk), "
              + ", ".join(f".{port}({port})" for port in inputs) + ");", "endmodule", ""]
    (work / "proof_top.v").write_text("\n".join(lines))
    (work / "proof.ys").write_text(
        "read_verilog -sv -formal miter.v proof_top.v\nhierarchy -top proof_top\n"
        "proc\nflatten\nopt_clean\nclk2fflogic\nopt -fast\nsetundef -undriven -zero\n"
        "techmap\nopt -fast\naigmap\nsetundef -init -zero\nstat\nwrite_aiger -zinit proof.aig\n")
    if run(["yosys", "-q", "-l", "proof.log", "proof.ys"], work / "proof.out", work, 1800):
        sys.exit(f"prove_mutant: the proof model of {args.mutant} was not built, see {work}/proof.log")

    # A bounded search for a difference, then signal correspondence, which
    # must leave the miter's output constant
    label = "test_mode free" if args.free or args.mutant == "amax_job_accept" else "test_mode held at 0"
    run(["yosys-abc", "-c", f"read_aiger proof.aig; strash; bmc3 -F {BMC_FRAMES} -T {BMC_SECONDS}"],
        work / "bmc.log", work, 1800)
    bmc = (work / "bmc.log").read_text()
    if re.search(r"was asserted in frame", bmc):
        frame = re.search(r"asserted in frame (\d+)", bmc).group(1)
        print(f"{args.mutant} ({label}): DIFFERENT, an output differs in step {frame} from the zero start")
        return 1
    run(["yosys-abc", "-c", f"read_aiger proof.aig; strash; scorr -F {CORRESPONDENCE_FRAMES} -v; "
         "print_stats; iprove -v"], work / "scorr.log", work, 3600)
    scorr = (work / "scorr.log").read_text()
    if "UNSATISFIABLE" in scorr:
        print(f"{args.mutant} ({label}): PROVED, no output differs in any step from the zero start "
              f"(miter constant after signal correspondence over {CORRESPONDENCE_FRAMES} steps)")
        return 0
    print(f"{args.mutant} ({label}): UNDECIDED, see {work}/scorr.log")
    return 2


if __name__ == "__main__":
    sys.exit(main())
