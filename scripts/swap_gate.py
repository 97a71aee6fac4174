#!/usr/bin/env python3
"""Write a copy of a netlist with one instance of a cell changed to another cell.

The instance is the first of the given master whose connections name a net that matches the
pattern, so that a self-test can change a gate in logic whose difference shows at once.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--master", required=True, help="cell to change, such as sg13g2_and2_2")
    parser.add_argument("--to", required=True, help="cell that takes its place, with the same pins")
    parser.add_argument("--near", required=True, help="regular expression that a connected net must match")
    args = parser.parse_args()

    text = args.netlist.read_text()
    near = re.compile(args.near)
    for match in re.finditer(rf"^(\s*){re.escape(args.master)}(\s+\S+\s*\((.*?)\);)", text, re.M | re.S):
        if near.search(match.group(3)):
            changed = text[:match.start()] + match.group(1) + args.to + match.group(2) + text[match.end():]
            args.out.write_text(changed)
            name = match.group(2).split()[0]
            print(f"swap gate: {name} changed from {args.master} to {args.to}")
            return 0
    print(f"swap gate: no {args.master} is connected to a net matching {args.near}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
