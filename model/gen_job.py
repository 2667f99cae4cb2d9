#!/usr/bin/env python3
# ============================================================================
# gen_job.py -- seeded random job for testbench cross-checks
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gemm_model.random_job import random_job, render            # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Write one random job: configuration, commands, beats, "
                    "lane results, bank words and responses.")
    parser.add_argument("--k", type=int, default=4, choices=(2, 4, 8))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--specials", type=float, default=0.002,
                        help="share of NaN and infinite operand codes")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    command = f"python3 model/gen_job.py --k {args.k} --seed {args.seed} --specials {args.specials}"
    if args.output:
        command += f" --output {args.output}"
    text = render(random_job(args.seed, args.k, args.specials), command)
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
