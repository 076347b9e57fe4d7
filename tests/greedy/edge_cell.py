#!/usr/bin/env python3
"""A flop with the footprint of one kit flop and the clock edge of another."""

import argparse
import os
import re
import sys


def block(text, start):
    """The text from start to its closing brace."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--footprint", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--edge", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.lef) as handle:
        lef = handle.read()
    match = re.search(rf"^MACRO {re.escape(args.footprint)}\n.*?^END {re.escape(args.footprint)}\n", lef, re.S | re.M)
    if match is None:
        print(f"edge_cell: error: no macro {args.footprint} in {args.lef}", file=sys.stderr)
        return 1
    with open(os.path.join(args.out, f"{args.name}.lef"), "w") as handle:
        handle.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        handle.write(match.group(0).replace(args.footprint, args.name))
        handle.write("\nEND LIBRARY\n")

    for entry in args.libs:
        corner, path = entry.split(":", 1)
        with open(path) as handle:
            text = handle.read()
        start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(args.edge)}\"?\s*\)", text, re.M)
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if start is None or first is None:
            print(f"edge_cell: error: no cell {args.edge} in {path}", file=sys.stderr)
            return 1
        header = re.sub(r"library\s*\(\s*[^)]*\)", f"library ({args.name}_{corner})", text[:first.start()], count=1)
        cell = block(text, start.start()).replace(args.edge, args.name)
        if 'clocked_on : "!CLK"' not in cell:
            print(f"edge_cell: error: {args.edge} is not clocked on the falling edge", file=sys.stderr)
            return 1
        with open(os.path.join(args.out, f"{args.name}_{corner}.lib"), "w") as handle:
            handle.write(header + cell + "\n}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
