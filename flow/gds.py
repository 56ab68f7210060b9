#!/usr/bin/env python3
"""GDS of the routed design: the DEF's wires with the kit's cell and macro layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def macro_lef(kit, platform, macro):
    # Take a macro's LEF from the platform where it has one, as the flow does
    local = os.path.join(platform, "lef", f"{macro}.lef")
    return local if os.path.exists(local) else os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--macros", nargs="+", required=True)
    args = parser.parse_args()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # Read the DEF over the kit's LEF, with cell layouts from the kit's GDS
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                       [macro_lef(kit, platform, macro) for macro in args.macros]
    config.macro_layout_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
                                [os.path.join(kit, "sg13g2_sram", "gds", f"{macro}.gds") for macro in args.macros]
    config.macro_resolution_mode = 0
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Every placed cell must have come with its layout
    top = layout.top_cell()
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        raise SystemExit(f"gds: cells without layout: {', '.join(empty[:10])}")
    layout.write(args.gds_file)
    print(f"gds: {args.gds_file}, top {top.name}, {len(layout.top_cells())} top cells, "
          f"{sum(1 for _ in top.each_inst())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
