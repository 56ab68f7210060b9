#!/usr/bin/env python3
"""DRC markers of sign-off's KLayout reports by rule and by the cell under each, from the layout's DEF."""

import argparse
import bisect
import collections
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_sizes(lef_files):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(def_file, sizes):
    """Instances by row: {y: sorted [(left, right, name, master)]}, in um."""
    units = None
    rows = collections.defaultdict(list)
    inside = False
    pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                name, master = match.group(1), match.group(2)
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                width, height = sizes[master]
                if master.startswith("sg13g2_"):
                    rows[round(y, 3)].append((x, x + width, name, master, height))
    if units is None or not rows:
        raise ValueError(f"{def_file} has no units or no row cells")
    return {y: sorted(cells) for y, cells in rows.items()}


def cell_at(rows, row_ys, x, y):
    """The row cell whose box holds the point, or None."""
    index = bisect.bisect_right(row_ys, y) - 1
    if index < 0:
        return None
    row_y = row_ys[index]
    cells = rows[row_y]
    position = bisect.bisect_right([cell[0] for cell in cells], x) - 1
    if position >= 0:
        left, right, name, master, height = cells[position]
        if left <= x <= right and row_y <= y <= row_y + height:
            return name, master
    return None


def markers(paths):
    """(rule, x, y) of every marker: the centre of its edge pair, edge, box or polygon."""
    found = []
    for path in paths:
        items = ElementTree.parse(path).getroot().find("items")
        if items is None:
            continue
        for item in items:
            rule = item.find("category").text.strip("'")
            value = item.find("values/value").text
            numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", value.split(":", 1)[1])]
            xs, ys = numbers[0::2], numbers[1::2]
            if not xs:
                raise ValueError(f"{path}: a marker of {rule} has no coordinates: {value}")
            found.append((rule, sum(xs) / len(xs), sum(ys) / len(ys)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--csv", required=True, help="every marker with its rule, place and cell")
    parser.add_argument("lyrdb", nargs="+")
    args = parser.parse_args()
    try:
        rows = read_cells(args.def_file, read_sizes(args.lef))
        found = markers(args.lyrdb)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"drc markers: {error}", file=sys.stderr)
        return 1
    row_ys = sorted(rows)
    table = collections.Counter()
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["rule", "x_um", "y_um", "instance", "master"])
        for rule, x, y in found:
            cell = cell_at(rows, row_ys, x, y) or ("", "none")
            writer.writerow([rule, f"{x:.3f}", f"{y:.3f}", cell[0], cell[1]])
            table[(rule, cell[1])] += 1
    print(f"drc markers: {len(found)} markers in {len(args.lyrdb)} reports")
    for (rule, master), count in sorted(table.items(), key=lambda entry: (-entry[1], entry[0])):
        print(f"{rule}\t{master}\t{count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
