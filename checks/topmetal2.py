#!/usr/bin/env python3
"""TopMetal2 wide-line spacing of the final GDS."""

import argparse
import os
import re
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def topmetal2_layer():
    """Layer and datatype of TopMetal2 drawing in the kit's layer properties."""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    match = re.search(r"<name>TopMetal2\.drawing</name>\s*<source>(\d+)/(\d+)", open(path).read())
    if not match:
        raise ValueError(f"no TopMetal2.drawing in {path}")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report", help="text file for the violations")
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    try:
        layer_number, datatype = topmetal2_layer()
        print(f"topmetal2: TopMetal2 is {layer_number}/{datatype}, reading {args.gds}")
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"topmetal2: cannot read: {error}")
        print("TOPMETAL2 FAIL")
        return 1
    top = layout.top_cell()
    layer = layout.find_layer(layer_number, datatype)
    if layer is None:
        print(f"topmetal2: {top.name} has no TopMetal2 layer, 0 shapes")
        print("TOPMETAL2 PASS: 0 shapes")
        return 0

    # Count the shapes through the hierarchy
    shapes = sum(1 for _ in top.begin_shapes_rec(layer))
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    print(f"topmetal2: {shapes} shapes, {metal.count()} merged polygons, {metal.area() * layout.dbu ** 2:,.1f} um2")

    # Find lines wider than 5 um, as the kit's deck does
    half_wide = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half_wide).sized(half_wide)

    # Measure their space over runs above 50 um
    # Shielding is off, because every wide line also lies in the layer that it is measured against.
    violations = metal.separation_check(wide, int(round(SPACE_UM / layout.dbu)), metrics=db.Region.Projection,
                                        min_projection=int(round(RUN_UM / layout.dbu)) + 1, shielded=False)

    # Count each pair once, since both of its lines can be the wide one
    pairs = {tuple(sorted((str(pair.first), str(pair.second)))): pair for pair in violations.each()}
    lines = [f"{pair.first.bbox().center() * layout.dbu} to {pair.second.bbox().center() * layout.dbu}, "
             f"{pair.distance() * layout.dbu:.3f} um" for pair in pairs.values()]
    print(f"topmetal2: {wide.count()} wide polygons, {len(lines)} spacing violations")
    for line in lines[:10]:
        print(f"topmetal2: violation {line}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("".join(line + "\n" for line in lines))

    if lines:
        print(f"TOPMETAL2 FAIL: {len(lines)} spacing violations, {shapes} shapes")
        return 1
    print(f"TOPMETAL2 PASS: {shapes} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
