#!/usr/bin/env python3
"""Pin order of the block from its final DEF."""

import argparse
import csv
import re
import sys

FIELDS = ["pin", "direction", "use", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"]
EDGES = ["west", "north", "east", "south", "top"]

# A pin shape nearer than this to the die edge lies on that edge
EDGE_REACH_UM = 1.0


def transform(orient, x, y):
    """Turn an offset from the pin's place by its DEF orientation."""
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def read_pins(path):
    """Die box in um and every pin shape, placed, from the DEF's PINS section."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [int(value) for value in re.search(r"^DIEAREA (.*?);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
    die = [min(points[0::2]) / dbu, min(points[1::2]) / dbu, max(points[0::2]) / dbu, max(points[1::2]) / dbu]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin order: {path} has no PINS section")

    shapes = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        direction = "INPUT"
        use = "SIGNAL"
        ports = [[]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
            elif word == "PORT" and ports[-1]:
                ports.append([])
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                ports[-1].append(("shape", words[index + 1], numbers[-4:]))
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1].append(("place", int(words[index + 2]), int(words[index + 3]), words[index + 5]))
            index += 1

        # Place each port's shapes
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if not places:
                continue
            _, x, y, orient = places[0]
            for item in port:
                if item[0] != "shape":
                    continue
                _, layer, (x1, y1, x2, y2) = item
                corners = [transform(orient, x1, y1), transform(orient, x2, y2)]
                left = (x + min(point[0] for point in corners)) / dbu
                right = (x + max(point[0] for point in corners)) / dbu
                bottom = (y + min(point[1] for point in corners)) / dbu
                upper = (y + max(point[1] for point in corners)) / dbu
                shapes.append({"pin": name, "direction": direction, "use": use, "layer": layer,
                               "box": (left, bottom, right, upper)})
    return die, shapes


def edge_of(box, die):
    """The die edge that a shape touches, or top for a shape over the core."""
    gaps = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_REACH_UM else "top"


def pin_rows(die, shapes):
    """One row per pin shape, numbered along its edge: west and east from south, north and south from west."""
    rows = []
    for shape in shapes:
        left, bottom, right, upper = shape["box"]
        rows.append({
            "pin": shape["pin"], "direction": shape["direction"].lower(), "use": shape["use"].lower(),
            "edge": edge_of(shape["box"], die), "layer": shape["layer"],
            "x_um": round((left + right) / 2, 3), "y_um": round((bottom + upper) / 2, 3),
            "width_um": round(right - left, 3), "height_um": round(upper - bottom, 3),
        })
    ordered = []
    for edge in EDGES:
        along = [row for row in rows if row["edge"] == edge]
        if edge in ("west", "east"):
            along.sort(key=lambda row: (row["y_um"], row["x_um"], row["pin"]))
        else:
            along.sort(key=lambda row: (row["x_um"], row["y_um"], row["pin"]))
        for number, row in enumerate(along, 1):
            row["order"] = number
        ordered += along
    return ordered


def write_csv(path, rows):
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def read_csv(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file))


def simple_table(header, lines):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def write_rst(path, rows, source):
    """Signal pins one a line, and each supply net as one line for its straps."""
    signals = [row for row in rows if row["use"] not in ("power", "ground")]
    lines = [[row["edge"].capitalize(), row["order"], f"``{row['pin']}``", row["direction"], row["layer"],
              f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"] for row in signals]
    text = [f".. Generated by flow/pin_order.py from {source}\n\n",
            simple_table(["Edge", "Order", "Pin", "Direction", "Layer", "Centre x (um)", "Centre y (um)"], lines)]

    supplies = []
    for name in sorted({row["pin"] for row in rows if row["use"] in ("power", "ground")}):
        straps = [row for row in rows if row["pin"] == name]
        layers = sorted({row["layer"] for row in straps})
        widths = sorted({row["width_um"] for row in straps})
        centres = sorted(row["x_um"] for row in straps)
        bottom = min(row["y_um"] - row["height_um"] / 2 for row in straps)
        upper = max(row["y_um"] + row["height_um"] / 2 for row in straps)
        supplies.append([f"``{name}``", len(straps), ", ".join(layers), ", ".join(f"{width:g}" for width in widths),
                         f"{centres[0]:.3f} to {centres[-1]:.3f}", f"{bottom:.3f} to {upper:.3f}"])
    if supplies:
        text.append("\n")
        text.append(simple_table(["Net", "Straps", "Layer", "Widths (um)", "Centres x (um)", "Span y (um)"], supplies))
    with open(path, "w") as file:
        file.write("".join(text))


def write(args):
    die, shapes = read_pins(args.def_file)
    rows = pin_rows(die, shapes)
    if not rows:
        sys.exit(f"pin order: {args.def_file} has no placed pin")
    write_csv(args.csv, rows)
    if args.rst:
        write_rst(args.rst, rows, args.source or args.def_file)
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
    print(f"pin order: {len({row['pin'] for row in rows})} pins in {len(rows)} shapes ({counts}) from {args.def_file}")


def shape_text(row):
    return f"{row['edge']} {row['order']} on {row['layer']} at ({row['x_um']}, {row['y_um']}) {row['width_um']} x {row['height_um']} um"


def order_text(rows):
    """A pin's shapes without their places: each signal shape's edge, order, layer and size, and a supply net's
    layers and strap widths, whose count follows the outline."""
    if rows[0]["use"] in ("power", "ground"):
        return [f"supply on {', '.join(sorted({row['layer'] for row in rows}))}, straps "
                f"{', '.join(sorted({row['width_um'] for row in rows}))} um wide"]
    return sorted(f"{row['edge']} {row['order']} on {row['layer']} {row['width_um']} x {row['height_um']} um"
                  for row in rows)


def compare(args):
    """Fail unless both files list the same pins on the same edges, places, layers and centres, or with
    --order-only the same pins, edges, order, layers and sizes in outlines of their own."""
    tables = []
    for path in (args.first, args.second):
        shapes = {}
        for row in read_csv(path):
            shapes.setdefault(row["pin"], []).append(row)
        tables.append(shapes)
    differences = []
    for pin in sorted(set(tables[0]) | set(tables[1])):
        if args.order_only:
            shown = [order_text(table[pin]) if pin in table else [] for table in tables]
        else:
            shown = [sorted(shape_text(row) for row in table.get(pin, [])) for table in tables]
        if shown[0] == shown[1]:
            continue
        lines = [f"  {pin}:"]
        for path, shapes in zip((args.first, args.second), shown):
            lines.append(f"    {path}: {'; '.join(shapes) if shapes else 'no such pin'}")
        differences.append("\n".join(lines))
    if differences:
        print(f"pin order: FAIL, the two revisions do not have the same pins: {len(differences)} pins differ")
        print("\n".join(differences[:args.show]))
        if len(differences) > args.show:
            print(f"  and {len(differences) - args.show} more pins")
        sys.exit(1)
    kept = "in the same order" if args.order_only else "in the same places"
    print(f"pin order: {args.first} and {args.second} list the same {len(tables[0])} pins {kept}")


def document(args):
    """Fail unless a document holds the generated table word for word."""
    table = open(args.rst).read()
    if table not in open(args.document).read():
        print(f"pin order: FAIL, {args.document} does not hold the pin order of this layout; "
              f"replace its generated table with {args.rst}")
        sys.exit(1)
    print(f"pin order: {args.document} holds the table of {args.rst}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write", help="write the pin order of a DEF")
    writing.add_argument("def_file")
    writing.add_argument("--csv", required=True)
    writing.add_argument("--rst", help="also write the signal pins as a reStructuredText table")
    writing.add_argument("--source", help="name of the layout in the table's note")
    comparing = commands.add_parser("compare", help="fail unless two pin orders are the same")
    comparing.add_argument("first")
    comparing.add_argument("second")
    comparing.add_argument("--show", type=int, default=20, help="differences to print")
    comparing.add_argument("--order-only", action="store_true",
                           help="compare edges, order, layers and sizes, not places, for another outline")
    documenting = commands.add_parser("document", help="fail unless a document holds a generated table")
    documenting.add_argument("document")
    documenting.add_argument("rst")
    args = parser.parse_args()
    {"write": write, "compare": compare, "document": document}[args.command](args)


if __name__ == "__main__":
    main()
