#!/usr/bin/env python3
"""Worst hold at the fast corner in func and shift, by layout step, from the stages' hold_modes.tsv files."""

import argparse
import csv
import sys

COLUMNS = ("step", "func_fast_hold_ns", "shift_fast_hold_ns", "floor_ns")


def read_steps(path):
    """Rows of one stage's file; a file that is missing, empty or malformed is an error."""
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} has no step")
    for row in rows:
        if tuple(row) != COLUMNS or any(value in (None, "") for value in row.values()):
            raise ValueError(f"{path}: a row does not have the columns {', '.join(COLUMNS)}")
        for column in COLUMNS[1:]:
            float(row[column])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", nargs="+", action="append", required=True, metavar=("NAME", "TSV"),
                        help="a database's name and its stages' files in flow order")
    parser.add_argument("--title", default="Worst hold at the fast corner by layout step")
    args = parser.parse_args()
    table = []
    try:
        for name, *paths in args.database:
            if not paths:
                raise ValueError(f"database {name} has no file")
            for path in paths:
                for row in read_steps(path):
                    table.append((name, row["step"], f"{float(row['func_fast_hold_ns']):+.3f}",
                                  f"{float(row['shift_fast_hold_ns']):+.3f}", f"{float(row['floor_ns']):.3f}"))
    except (OSError, ValueError) as error:
        print(f"hold summary: {error}", file=sys.stderr)
        return 1
    head = ("Database", "Step", "func (ns)", "shift (ns)", "Floor (ns)")
    widths = [max(len(str(row[i])) for row in table + [head]) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(args.title)
    print("=" * len(args.title))
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
