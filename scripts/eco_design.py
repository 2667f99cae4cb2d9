#!/usr/bin/env python3
# ============================================================================
# eco_design.py -- design description of a patched source tree
# ============================================================================

import argparse
import filecmp
import json
import os
import sys


def patched(path, tree):
    copy = os.path.join(tree, path)
    if not os.path.exists(copy):
        sys.exit(f"eco_design: {copy} is missing from the patched tree")
    return copy if not filecmp.cmp(path, copy, shallow=False) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the frozen RTL")
    parser.add_argument("--tree", required=True, help="patched copy of the sources")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Files that a patch changed come from the copy, the rest stay in place,
    # so that the tile's sources are the ones of its own sign-off
    changed = []
    for group in (design, design["bench"]):
        files = [patched(path, args.tree) for path in group["files"]]
        changed += [path for path in files if path.startswith(args.tree)]
        group["files"] = files
    if not changed:
        sys.exit("eco_design: no patch changed a file of the design")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    for path in changed:
        print(f"patched: {path}")


if __name__ == "__main__":
    main()
