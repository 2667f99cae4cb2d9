#!/usr/bin/env python3
# ============================================================================
# strip_ports.py -- turn output ports of a netlist into wires
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header_end = text.index(";", text.index("module")) + 1
    header, body = text[:header_end], text[header_end:]

    for port in args.port:
        # Port list
        header, removed = re.subn(rf"(\(\s*|,\s*){re.escape(port)}(?=\s*[,)])",
                                  lambda match: match.group(1) if match.group(1).startswith("(") else "",
                                  header, count=1)
        if not removed:
            sys.exit(f"strip_ports: {port} is not a port of {args.netlist}")
        header = re.sub(r"\(\s*,\s*", "(", header)

        # Declaration becomes a wire
        body, removed = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                                rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not removed:
            sys.exit(f"strip_ports: no output declaration of {port}")

    Path(args.out).write_text(header + body)


if __name__ == "__main__":
    main()
