#!/usr/bin/env python3
"""Copy of a netlist with the cell type of one gate changed, for a check that must fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", default="sg13g2_and2_1", help="cell type to change")
    parser.add_argument("--to", default="sg13g2_or2_1", help="cell type with the same pins")
    parser.add_argument("--index", type=int, default=0, help="which instance of the type, in file order")
    args = parser.parse_args()

    # Find the chosen instance of the cell type
    text = open(args.source).read()
    pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\S+)(\s*\()", re.M)
    found = list(pattern.finditer(text))
    if len(found) <= args.index:
        raise SystemExit(f"change gate: {args.source} has {len(found)} instances of {args.cell}, "
                         f"none at index {args.index}")
    match = found[args.index]

    # Replace its type and write the copy
    changed = text[:match.start()] + match.group(1) + args.to + match.group(2) + match.group(3) + match.group(4) \
        + text[match.end():]
    with open(args.target, "w") as out:
        out.write(changed)
    print(f"change gate: {match.group(3)} is now {args.to} in place of {args.cell}, in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
