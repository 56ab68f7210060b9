#!/usr/bin/env python3
"""Utilization of the core, macros included."""

import argparse
import re
import sys


def read_sizes(lef_files):
    """Width and height of every macro and site in the LEF files."""
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_core(path, sizes):
    """Box around the outline's rows, and the rows' own area, in um2."""
    units = None
    boxes = []
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["ROW"]:
            site, x, y, count_x, count_y, step_x = words[2], words[3], words[4], words[7], words[9], words[11]
            if site not in sizes:
                raise ValueError(f"site {site} has no LEF size")
            width, height = sizes[site]
            left, bottom = float(x) / units, float(y) / units
            right = left + (int(count_x) - 1) * float(step_x) / units + width
            boxes.append((left, bottom, right, bottom + int(count_y) * height))
    if not boxes:
        raise ValueError(f"{path} has no rows")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    return core, row_area


def read_instances(path):
    """Master of every component."""
    masters = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.append(match.group(1))
    if not masters:
        raise ValueError(f"{path} has no components")
    return masters


def measure(args):
    """Print the figures, or raise ValueError where one cannot be computed."""

    # Read the sizes and the core
    sizes = read_sizes(args.lef)
    print(f"utilization: {len(sizes)} masters and sites from {len(args.lef)} LEF files")
    (left, bottom, right, top), row_area = read_core(args.outline, sizes)
    core_area = (right - left) * (top - bottom)
    print(f"utilization: core ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}), {core_area:,.0f} um2, "
          f"rows {row_area:,.0f} um2")

    # Add up every instance but the row fill: fill cells and the decoupling cells in the free sites, whose area is
    # told apart
    masters = read_instances(args.def_file)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise ValueError(f"masters without a LEF size: {', '.join(unknown[:10])}")
    spacers = ("sg13g2_fill_", "sg13g2_decap_")
    counted = [master for master in masters if not master.startswith(spacers)]
    decaps = [master for master in masters if master.startswith("sg13g2_decap_")]
    macros = [master for master in counted if not master.startswith("sg13g2_")]
    macro_area = sum(sizes[master][0] * sizes[master][1] for master in macros)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in counted) - macro_area
    decap_area = sum(sizes[master][0] * sizes[master][1] for master in decaps)
    print(f"utilization: {len(counted) - len(macros)} cells of {cell_area:,.0f} um2, {len(macros)} macros of "
          f"{macro_area:,.0f} um2; left out: {len(decaps)} decoupling cells of {decap_area:,.0f} um2 "
          f"({100.0 * decap_area / core_area:.2f}% of the core) and {len(masters) - len(counted) - len(decaps)} "
          f"fill cells")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if not 0.0 < utilization <= 100.0:
        raise ValueError(f"{utilization:.2f}% is no possible utilization, so the core or the sizes are wrong")
    return utilization


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--outline", required=True, help="outline written before the macros cut the rows")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        utilization = measure(args)
    except (OSError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"utilization: cannot compute: {error}")
        print("UTILIZATION FAIL")
        return 1
    print(f"UTILIZATION PASS: {utilization:.2f}% of the core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
