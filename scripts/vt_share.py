#!/usr/bin/env python3
# ============================================================================
# vt_share.py -- cell count and threshold flavours of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from flowlib import read_instances


FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLVT_SHARE_MAX = 0.28


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--exclude", default="TAPCELL_.*|FILLER.*|DECAP.*",
                        help="cells left out of the count (regular expression)")
    args = parser.parse_args()

    cells = [cell for cell in read_instances(args.netlist) if not re.fullmatch(args.exclude, cell)]
    if not cells:
        print(f"vt_share: no cells in {args.netlist}")
        return 1

    counts = Counter()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(SL|R|L)$", cell)
        if not match:
            print(f"vt_share: {cell} is no cell of the kit")
            return 1
        counts[FLAVOURS[match.group(1)]] += 1

    total = len(cells)
    print(f"cells  {total}")
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"{flavour:6s} {counts[flavour]:6d}  {100.0 * counts[flavour] / total:5.1f}%")
    share = counts["SLVT"] / total
    if share > SLVT_SHARE_MAX:
        print(f"vt_share: FAIL, SLVT share {share:.3f} is over {SLVT_SHARE_MAX}")
        return 1
    print(f"vt_share: PASS, SLVT share {share:.3f} of at most {SLVT_SHARE_MAX}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
