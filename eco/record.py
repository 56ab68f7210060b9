#!/usr/bin/env python3
"""Record of a timing ECO round, and the table of all rounds."""

import argparse
import csv
import math
import os
import sys

FROZEN_ROLES = ("clock", "register", "macro")


def read_cells(path):
    with open(path, newline="") as file:
        return {row["name"]: row for row in csv.DictReader(file, delimiter="\t")}


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            key, _, value = line.rstrip("\n").partition("\t")
            figures[key] = value
    return figures


def failing_ends(path):
    """Setup ends that miss, as counts and worst slack for ends behind a macro and behind logic."""
    classes = {"macro": [], "logic": []}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            kind = "macro" if "u_macro/" in row["start"] else "logic"
            classes[kind].append(float(row["slack"]))
    return {kind: (len(slacks), min(slacks) if slacks else None) for kind, slacks in classes.items()}


def changes(before, after):
    """Cells added, removed, resized and moved between two tables; a resized cell that also moved counts as resized."""
    found = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, cell in after.items():
        old = before.get(name)
        if old is None:
            found["added"].append(name)
        elif old["master"] != cell["master"]:
            found["resized"].append(name)
        elif (old["x"], old["y"], old["orient"]) != (cell["x"], cell["y"], cell["orient"]):
            found["moved"].append(name)
    found["removed"] = [name for name in before if name not in after]
    return found


def round_record(args):
    folder = args.folder
    figures = read_figures(os.path.join(folder, "figures.txt"))
    start = read_cells(os.path.join(folder, "start_cells.tsv"))
    end = read_cells(os.path.join(folder, "end_cells.tsv"))
    base = read_cells(args.base)

    # Compare with the round's start and with the base
    this_round = changes(start, end)
    since_base = changes(base, end)
    touched = {key: sum(len(names) for names in found.values()) for key, found in
               (("round", this_round), ("base", since_base))}
    budget = math.floor(len(base) * args.budget_pct / 100)

    # Cells that the ECO must leave as they are
    frozen = sorted(name for names in since_base.values() for name in names
                    if base.get(name, {}).get("role") in FROZEN_ROLES)

    # Seconds of each step, from the times at which they ended
    ended = [(key[len("seconds_"):], int(value)) for key, value in figures.items() if key.startswith("seconds_")]
    steps = ", ".join(f"{name} {end - previous}" for (name, end), previous in zip(ended, [0] + [end for _, end in ended]))

    met = float(figures["end_setup_wns"]) >= 0 and float(figures["end_hold_wns"]) >= 0
    lines = [
        f"Timing ECO {os.path.basename(os.path.normpath(folder))}",
        "",
        f"start database      {figures['start']}",
        f"core clock period   {figures['period']} ns",
        f"parasitics          {figures['parasitics']}",
        "",
        f"{'timing (ns)':<20}{'start':>9}{'repaired':>10}{'routed':>9}",
    ]
    for label, key in (("setup WNS", "setup_wns"), ("setup TNS", "setup_tns"),
                       ("hold WNS", "hold_wns"), ("hold TNS", "hold_tns")):
        lines.append(f"{label:<20}{figures['start_' + key]:>9}{figures['repaired_' + key]:>10}{figures['end_' + key]:>9}")
    # Failing ends by what starts their worst path: a macro's read, which no ECO shortens, or logic
    before_ends = failing_ends(os.path.join(folder, "failing_start.tsv"))
    after_ends = failing_ends(os.path.join(folder, "failing_end.tsv"))
    lines += ["", f"{'setup ends missing':<20}{'start':>17}{'routed':>17}"]
    for kind, label in (("macro", "after a macro"), ("logic", "after logic")):
        cells = []
        for ends in (before_ends, after_ends):
            count, worst = ends[kind]
            cells.append(f"{count} ({worst:.3f})" if count else "0")
        lines.append(f"{label:<20}{cells[0]:>17}{cells[1]:>17}")
    lines += ["", f"{'instances':<20}{'this round':>11}{'since base':>12}"]
    for key in ("added", "removed", "resized", "moved"):
        lines.append(f"{key:<20}{len(this_round[key]):>11}{len(since_base[key]):>12}")
    lines.append(f"{'touched':<20}{touched['round']:>11}{touched['base']:>12}")
    lines += [
        "",
        f"budget              {budget} instances, {args.budget_pct:g}% of the base's {len(base)}",
        f"budget used         {100 * touched['base'] / len(base):.2f}%",
        f"nets rerouted       {figures['nets_rerouted']}",
        f"DRC after reroute   {figures['drc_violations']}",
        f"antenna faults      {figures['antenna_violations']}",
        f"run time            {args.seconds} s ({steps})",
        f"frozen cells        {'unchanged' if not frozen else 'CHANGED: ' + ', '.join(frozen[:10])}",
        f"timing met          {'yes' if met else 'no'}",
    ]
    over = touched["base"] > budget
    if over:
        lines.append(f"FAIL: {touched['base']} instances touched since the base, over the budget of {budget}")
    if frozen:
        lines.append(f"FAIL: {len(frozen)} clock tree cells, registers or macros changed")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "record.txt"), "w") as file:
        file.write(text)
    print(text, end="")
    if over or frozen:
        return 1

    # Row of the table of rounds, for a round that passed
    summary = {"round": os.path.basename(os.path.normpath(folder)), "period": figures["period"],
               "setup WNS": figures["end_setup_wns"], "setup TNS": figures["end_setup_tns"],
               "hold WNS": figures["end_hold_wns"], "touched": touched["round"], "since base": touched["base"],
               "DRC": figures["drc_violations"]}
    with open(os.path.join(folder, "summary.tsv"), "w") as file:
        file.write("\t".join(summary) + "\n" + "\t".join(str(value) for value in summary.values()) + "\n")
    return 0


def table(args):
    rows = []
    for path in args.summaries:
        with open(path) as file:
            header, row = (line.rstrip("\n").split("\t") for line in file)
        rows.append(row)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    text = "\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows)
    with open(args.output, "w") as file:
        file.write(text + "\n")
    print(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("round")
    one.add_argument("folder")
    one.add_argument("--base", required=True, help="cell table of the base database")
    one.add_argument("--budget-pct", type=float, default=4.0)
    one.add_argument("--seconds", default="?")
    many = commands.add_parser("table")
    many.add_argument("summaries", nargs="+", help="summary.tsv of each round, in order")
    many.add_argument("--output", required=True)
    args = parser.parse_args()
    return round_record(args) if args.command == "round" else table(args)


if __name__ == "__main__":
    sys.exit(main())
