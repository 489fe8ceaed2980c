#!/usr/bin/env python3
"""Copy a netlist with unconnected cells added to its top module."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist files, read in this order")
    parser.add_argument("--top", required=True, help="module that takes the extra cells")
    parser.add_argument("--cell", required=True, help="master of the extra cells")
    parser.add_argument("--count", type=int, required=True, help="number of extra cells")
    parser.add_argument("--out", required=True, help="netlist written, all files in one")
    args = parser.parse_args()

    text = "".join(open(name).read() for name in args.netlists)
    start = re.search(rf"^\s*module\s+{re.escape(args.top)}\b", text, re.MULTILINE)
    if start is None:
        sys.exit(f"inflate_netlist: no module {args.top} in {' '.join(args.netlists)}")
    end = re.compile(r"^\s*endmodule\b", re.MULTILINE).search(text, start.end())
    if end is None:
        sys.exit(f"inflate_netlist: module {args.top} has no endmodule")

    cells = "".join(f"  {args.cell} inflate_{index} ();\n" for index in range(args.count))
    with open(args.out, "w") as out:
        out.write(text[:end.start()] + cells + text[end.start():])
    print(f"inflate_netlist: {args.count} x {args.cell} added to {args.top} in {args.out}")


if __name__ == "__main__":
    main()
