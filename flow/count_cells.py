#!/usr/bin/env python3
"""Cell counts of a gate netlist."""

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report")
    args = parser.parse_args()
    text = open(args.netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    cells = collections.Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            cells[match.group(1)] += 1

    # Buffers, delay cells and ties only drive, so they stay out of the logic count
    macros = sum(count for name, count in cells.items() if name.startswith("RM_IHPSG13"))
    buffers = sum(count for name, count in cells.items() if re.match(r"sg13g2_(buf|dlygate)", name))
    ties = sum(count for name, count in cells.items() if re.match(r"sg13g2_tie(hi|lo)", name))
    registers = sum(count for name, count in cells.items() if re.match(r"sg13g2_s?df", name))
    clock_gates = sum(count for name, count in cells.items() if re.match(r"sg13g2_s?lgcp", name))
    total = sum(cells.values())
    logic = total - macros - buffers - ties
    lines = [
        f"cells {total}",
        f"macros {macros}",
        f"buffers {buffers}",
        f"ties {ties}",
        f"logic_cells {logic}",
        f"registers {registers}",
        f"clock_gates {clock_gates}",
    ]
    print("\n".join(f"cell count: {line}" for line in lines))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
            for name, count in sorted(cells.items()):
                out.write(f"cell {name} {count}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
