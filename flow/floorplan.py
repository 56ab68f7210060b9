#!/usr/bin/env python3
"""Floorplan of ora_top from the netlist's facts."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys

from pin_order import edge_of, read_pins


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def die_size(core_area, aspect, inset, site_width, row_height):
    # Solve (aspect*H - 2*inset)(H - 2*inset) = core area for the die height H
    a = aspect
    b = -2 * inset * (a + 1)
    c = 4 * inset * inset - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap_up(height - 2 * inset, row_height)
    core_width = snap_up(a * (core_height + 2 * inset) - 2 * inset, site_width)
    return core_width, core_height


def macros_of(facts, master_part, first=""):
    """Macros of one kind in name order, those whose name holds the word first ahead."""
    found = [m for m in facts["macros"] if master_part in m["master"]]
    return sorted(found, key=lambda m: (not (first and first in m["name"].lower()), natural_key(m["name"])))


def box(x, y, width, height):
    return [round(x, 3), round(y, 3), round(x + width, 3), round(y + height, 3)]


def plan_size(facts, settings):
    site_width = facts["site_width"]
    row_height = facts["row_height"]
    inset = settings["core_inset"]
    instance_area = facts["cell_area"] + facts["macro_area"]
    core_width, core_height = die_size(instance_area / settings["utilization"], settings["die_aspect"], inset,
                                       site_width, row_height)
    return round(core_height / row_height), round(core_width / site_width)


def plan_floorplan(facts, settings):
    site_width = facts["site_width"]
    row_height = facts["row_height"]
    halo = settings["macro_halo"]

    # Queried die and core
    die = facts["die"]
    core = facts["core"]
    left, bottom, right, top = core
    core_width = right - left
    core_height = top - bottom
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    instance_area = facts["cell_area"] + facts["macro_area"]

    placements = []
    blockages = []
    notes = []

    def place(macro, x, y, orientation, role):
        placements.append({"name": macro["name"], "master": macro["master"], "role": role,
                           "x": round(x, 3), "y": round(y, 3), "orientation": orientation,
                           "box": box(x, y, macro["width"], macro["height"])})
        return x, y

    # Cost banks along the south edge, pins up
    banks = macros_of(facts, "1P_512x16")
    bank_width = banks[0]["width"]
    bank_height = banks[0]["height"]
    span = core_width - 2 * halo
    gap = (span - len(banks) * bank_width) / (len(banks) - 1)
    bank_layout = "one row"
    bank_x = [left + snap_up(halo + index * (bank_width + gap), site_width) for index in range(len(banks))]
    snapped_gap = min(b - a - bank_width for a, b in zip(bank_x, bank_x[1:]))
    if snapped_gap >= settings["min_bank_gap"]:
        pitch = bank_width + gap
        for index, bank in enumerate(banks):
            place(bank, bank_x[index], bottom, "MX", f"bank{index}")
        bank_top = bottom + bank_height
    else:
        # Two facing rows of four around one lane channel
        bank_layout = "two rows"
        notes.append(f"bank row needs {len(banks) * bank_width + 7 * settings['min_bank_gap'] + 2 * halo:.1f} um, "
                     f"core is {core_width:.1f} um: two facing rows of four")
        half = len(banks) // 2
        gap = (span - half * bank_width) / (half - 1)
        pitch = bank_width + gap
        channel = 2 * settings["min_pin_edge_gap"] + 2 * halo
        second_row_y = bottom + snap_up(bank_height + channel, row_height)
        for index, bank in enumerate(banks[:half]):
            place(bank, left + snap_up(halo + index * pitch, site_width), bottom, "MX", f"bank{index}")
        for index, bank in enumerate(banks[half:]):
            place(bank, left + snap_up(halo + index * pitch, site_width), second_row_y, "N", f"bank{index + half}")
        bank_top = second_row_y + bank_height

    # Pixel buffer pair at the west edge around the pixel channel
    pixel = macros_of(facts, "2P_512x32", first="low")
    channel_bottom = bottom + settings["pixel_channel_bottom"]
    channel_top = bottom + settings["pixel_channel_top"]
    lower_y = bottom + snap_down(channel_bottom - pixel[0]["height"] - bottom, row_height)
    upper_y = bottom + snap_up(channel_top - bottom, row_height)
    place(pixel[0], left, lower_y, "MX", "pixel_lower")
    place(pixel[1], left, upper_y, "N", "pixel_upper")
    pixel_right = left + pixel[0]["width"]

    # Site tables and row table along the north edge, pins down
    tables = macros_of(facts, "1P_512x32", first="thr")
    row_table = macros_of(facts, "1P_64x64")[0]
    table_y = bottom + snap_down(top - tables[0]["height"] - bottom, row_height)
    x = left
    table_boxes = []
    for index, table in enumerate(tables):
        place(table, x, table_y, "N", f"site_table{index}")
        table_boxes.append(placements[-1]["box"])
        tables_right = x + table["width"]
        x = left + snap_up(tables_right + halo - left, site_width)
    row_table_x = left + snap_down(right - row_table["width"] - left, site_width)
    place(row_table, row_table_x, bottom + snap_down(top - row_table["height"] - bottom, row_height), "N", "row_table")

    # Move buffer at the east edge, above the move pins
    move = macros_of(facts, "1P_256x32")[0]
    move_x = left + snap_down(right - move["width"] - left, site_width)
    move_y = bottom + snap_up(channel_top - bottom, row_height)
    place(move, move_x, move_y, "N", "move_buffer")

    # Soft blockages at channel mouths
    depth = settings["mouth_depth"]
    blockages.append({"what": "pixel channel mouth",
                      "box": box(pixel_right, lower_y + pixel[0]["height"], depth,
                                 upper_y - lower_y - pixel[0]["height"])})
    for first, second in zip(placements, placements[1:]):
        if first["role"].startswith("bank") and second["role"].startswith("bank") and first["y"] == second["y"]:
            gap_left = first["box"][2]
            gap_right = second["box"][0]
            if first["orientation"] == "MX":
                blockages.append({"what": f"{first['role']} gap mouth",
                                  "box": box(gap_left, first["box"][3], gap_right - gap_left, depth)})
    blockages.append({"what": "site table gap mouth",
                      "box": box(table_boxes[0][2], table_y - depth, table_boxes[1][0] - table_boxes[0][2], depth)})

    # Pin regions in die coordinates
    pin_gap = settings["min_pin_edge_gap"]
    regions = {
        "west": ["left", channel_bottom + 2, channel_top - 2],
        "east": ["right", move_y - 200.0, move_y - halo],
        "north": ["top", tables_right + pin_gap, row_table_x - pin_gap],
    }
    pins = {side: [] for side in regions}
    for port in facts["ports"]:
        for side in ("west", "east", "north"):
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in settings[f"pins_{side}"]):
                pins[side].append(port)
                break
        else:
            raise SystemExit(f"floorplan: port {port} matches no pin side")

    # Check facing pin edges and overlaps
    for one in placements:
        for other in placements:
            if one is other:
                continue
            a, b = one["box"], other["box"]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                raise SystemExit(f"floorplan: {one['name']} overlaps {other['name']}")
        if not (left - 1e-6 <= one["box"][0] and one["box"][2] <= right + 1e-6
                and bottom - 1e-6 <= one["box"][1] and one["box"][3] <= top + 1e-6):
            raise SystemExit(f"floorplan: {one['name']} lies outside the core")
    for one in placements:
        for other in placements:
            a, b = one["box"], other["box"]
            if one is not other and a[1] < b[3] and b[1] < a[3] and a[2] <= b[0]:
                if b[0] - a[2] < settings["min_bank_gap"] - 1e-6:
                    raise SystemExit(f"floorplan: {one['name']} and {other['name']} stand {b[0] - a[2]:.2f} um apart")
    channel_height = upper_y - (lower_y + pixel[0]["height"])
    if channel_height < pin_gap:
        raise SystemExit(f"floorplan: pixel channel of {channel_height:.1f} um is under {pin_gap} um")
    if lower_y < bank_top + 2 * halo:
        raise SystemExit("floorplan: pixel pair reaches the bank row")

    macro_area = sum(m["width"] * m["height"] for m in facts["macros"])
    return {
        "die": die,
        "core": core,
        "die_ratio": round(die_width / die_height, 4),
        "instance_area_um2": round(instance_area, 1),
        "cell_area_um2": round(facts["cell_area"], 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(instance_area / (core_width * core_height), 4),
        "bank_layout": bank_layout,
        "bank_pitch_um": round(pitch, 3),
        "bank_gap_um": round(gap, 3),
        "pixel_channel_um": round(channel_height, 3),
        "macros": placements,
        "blockages": blockages,
        "pin_regions": regions,
        "pins": pins,
        "halo_um": halo,
        "notes": notes,
    }


def write_tcl(plan, settings, path):
    lines = ["# Macros, blockages and pin regions, written by the floorplan script", ""]
    for macro in plan["macros"]:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']} {macro['y']}}} "
                     f"-orientation {macro['orientation']} -exact")
    lines.append("")
    lines.append("set block [ord::get_db_block]")
    lines.append("set dbu [$block getDbUnitsPerMicron]")
    for blockage in plan["blockages"]:
        x1, y1, x2, y2 = blockage["box"]
        lines.append(f"set mouth [odb::dbBlockage_create $block [expr {{round({x1} * $dbu)}}] "
                     f"[expr {{round({y1} * $dbu)}}] [expr {{round({x2} * $dbu)}}] [expr {{round({y2} * $dbu)}}]]")
        lines.append("$mouth setSoft")
    lines.append("")
    for side, (edge, begin, end) in plan["pin_regions"].items():
        names = " ".join("{" + name + "}" for name in plan["pins"][side])
        if names:
            lines.append(f"set_io_pin_constraint -pin_names [list {names}] -region {edge}:{begin:.2f}-{end:.2f}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def plan_pins(facts, plan, order_def):
    """Signal pins of another outline's DEF on the same edges, in the same order, at the same distance along each
    edge from the die's lower left corner and the same depth from the edge, with their layers and sizes."""
    source_die, shapes = read_pins(order_def)
    die = facts["die"]
    placed = []
    for shape in shapes:
        if shape["use"] in ("POWER", "GROUND"):
            continue
        left, bottom, right, upper = shape["box"]
        edge = edge_of(shape["box"], source_die)
        width = right - left
        height = upper - bottom
        if edge == "west":
            x = die[0] + (left - source_die[0]) + width / 2
            y = die[1] + (bottom - source_die[1]) + height / 2
        elif edge == "east":
            x = die[2] - (source_die[2] - right) - width / 2
            y = die[1] + (bottom - source_die[1]) + height / 2
        elif edge == "north":
            x = die[0] + (left - source_die[0]) + width / 2
            y = die[3] - (source_die[3] - upper) - height / 2
        else:
            raise SystemExit(f"floorplan: pin {shape['pin']} of {order_def} lies on no west, east or north edge")
        placed.append({"pin": shape["pin"], "edge": edge, "layer": shape["layer"], "x": round(x, 3), "y": round(y, 3),
                       "width": round(width, 3), "height": round(height, 3)})

    # Check every pin against this outline's pin region of its edge
    sides = {"left": "west", "right": "east", "top": "north"}
    regions = {sides[edge]: (begin, end) for edge, begin, end in plan["pin_regions"].values()}
    outside = []
    for pin in placed:
        along = pin["y"] if pin["edge"] in ("west", "east") else pin["x"]
        begin, end = regions[pin["edge"]]
        if not begin <= along <= end:
            outside.append(f"{pin['pin']} at {along:.2f} um, {pin['edge']} region {begin:.2f} to {end:.2f} um")
    if outside:
        raise SystemExit(f"floorplan: {len(outside)} pins fall outside their pin regions, such as {outside[0]}")
    names = sorted(pin["pin"] for pin in placed)
    if names != sorted(facts["ports"]):
        missing = sorted(set(facts["ports"]) ^ set(names))
        raise SystemExit(f"floorplan: the netlist's ports and the pins of {order_def} differ: {missing[:5]}")
    return placed


def write_pins_tcl(pins, order_def, path):
    lines = [f"# Pins in the order of {os.path.basename(order_def)}, written by the floorplan script", ""]
    for pin in pins:
        lines.append(f"place_pin -pin_name {{{pin['pin']}}} -layer {pin['layer']} -location {{{pin['x']} {pin['y']}}} "
                     f"-pin_size {{{pin['width']} {pin['height']}}}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("phase", choices=["size", "place", "pins"])
    parser.add_argument("facts")
    parser.add_argument("plan_tcl")
    parser.add_argument("plan_json", nargs="?")
    parser.add_argument("--order-def", help="DEF whose pin order the pins phase keeps")
    args = parser.parse_args()
    with open(args.facts) as handle:
        facts = json.load(handle)
    settings = facts["settings"]

    # Pins in the order of another outline, after the macros
    if args.phase == "pins":
        with open(args.plan_json) as handle:
            plan = json.load(handle)
        pins = plan_pins(facts, plan, args.order_def)
        write_pins_tcl(pins, args.order_def, args.plan_tcl)
        counts = ", ".join(f"{edge} {sum(pin['edge'] == edge for pin in pins)}" for edge in ("west", "north", "east"))
        print(f"floorplan: {len(pins)} pins in the order of {args.order_def} ({counts})")
        return 0

    # Rows and sites for the starting utilization
    if args.phase == "size":
        rows, sites = plan_size(facts, settings)
        with open(args.plan_tcl, "w") as out:
            out.write("# Die and core, written by the floorplan script\n\n")
            out.write(f"initialize_floorplan -site {settings['site']} -rows {rows} -sites {sites} "
                      f"-core_space {settings['core_inset']}\n")
        print(f"floorplan: {rows} rows of {sites} sites")
        return 0

    # Macros, blockages and pins on the queried core
    plan = plan_floorplan(facts, settings)
    write_tcl(plan, settings, args.plan_tcl)
    with open(args.plan_json, "w") as out:
        json.dump(plan, out, indent=1)
    print(f"floorplan: die {plan['die'][2] - plan['die'][0]:.2f} x {plan['die'][3] - plan['die'][1]:.2f} um "
          f"(ratio {plan['die_ratio']}), core {plan['core'][2] - plan['core'][0]:.2f} x "
          f"{plan['core'][3] - plan['core'][1]:.2f} um, utilization {100 * plan['utilization']:.1f}%")
    print(f"floorplan: banks in {plan['bank_layout']}, pitch {plan['bank_pitch_um']} um, gap {plan['bank_gap_um']} um")
    for note in plan["notes"]:
        print(f"floorplan: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
