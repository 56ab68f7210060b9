#!/usr/bin/env python3
"""Floorplan and scan checks of the placed design against the flow's settings."""

import argparse
import copy
import fnmatch
import os
import re
import sys
from collections import defaultdict


# Settings

def read_settings(path):
    """The plain 'set name value' lines of a Tcl settings file; braces give lists."""
    settings = {}
    text = open(path).read()
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
            value = text[start + 1:index].split()
            position = index + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


# Views

def read_lef(path, masters):
    """Sizes and pin directions of the LEF's macros."""
    name = None
    pin = None
    site = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and name is None:
            masters.setdefault("sites", {})[words[1]] = None
            site = words[1]
        elif words[0] == "SIZE" and name is None and masters.get("sites"):
            masters["sites"][site] = (float(words[1]), float(words[3]))
        elif words[0] == "MACRO" and len(words) == 2:
            name = words[1]
            masters[name] = {"size": None, "pins": {}, "block": False}
        elif name and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
            masters[name]["block"] = True
        elif name and words[0] == "SIZE" and pin is None:
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif name and pin and words[0] == "DIRECTION":
            masters[name]["pins"][pin]["direction"] = words[1]
        elif name and pin and words[0] == "USE":
            masters[name]["pins"][pin]["use"] = words[1]
        elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set), "blockages": [],
              "tracks": [], "rows": []}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"].append((axis, int(start), int(count), int(step), layer))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": "R0"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["x"] = int(words[index + 2])
                component["y"] = int(words[index + 3])
                component["orient"] = ORIENTATIONS[words[index + 5]]
        design["components"][words[1]] = component
    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "layers": [], "x": None, "y": None, "use": "SIGNAL", "direction": "INPUT"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["x"] = int(words[index + 2])
                pin["y"] = int(words[index + 3])
        design["pins"][words[1]] = pin
    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
    for statement in section("SPECIALNETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                design["special_layers"][words[1]].add(words[index + 1])
    for statement in section("BLOCKAGES").split(";"):
        words = statement.split()
        if "PLACEMENT" in words:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append({"soft": "SOFT" in words, "box": numbers[-4:]})
    return design


# Geometry

def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def pin_edge(component, box):
    """The edge of a macro that carries its signal pins: the bottom one in R0, the top one in MX."""
    return ("bottom", box[1]) if component["orient"] == "R0" else ("top", box[3])


# Checks

class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        if not ok:
            self.failures.append(text)
        return ok

    def note(self, text):
        print(f"check floorplan: {text}")


def check(placed, start, settings, masters, report, quiet=False):
    dbu = placed["dbu"]
    note = (lambda text: None) if quiet else report.note
    die = [value / dbu for value in placed["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # Die ratio and core inset
    ratio = die_width / die_height
    target_ratio = float(settings["die_aspect"])
    note(f"die {die_width:.2f} x {die_height:.2f} um, ratio {ratio:.4f}")
    report.check(abs(ratio - target_ratio) <= 0.002 * target_ratio, f"die ratio {ratio:.4f}, not {target_ratio}")
    rows = start["rows"]
    core = [min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[0] + row[2] * row[4] for row in rows) / dbu,
            max(row[1] + row[3] * max(row[5], 1) for row in rows) / dbu]
    core[3] = max(row[1] for row in rows) / dbu + masters["sites"][settings["site"]][1]
    inset = float(settings["core_inset"])
    insets = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    note(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, insets "
         f"{', '.join(f'{value:.2f}' for value in insets)} um")
    report.check(all(abs(value - inset) < 0.5 for value in insets),
                 f"core insets {', '.join(f'{value:.2f}' for value in insets)} um, not {inset}")

    # Starting utilization, macros included, and the placed one
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def utilization(design):
        area = 0.0
        for component in design["components"].values():
            width, height = masters[component["master"]]["size"]
            if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                area += width * height
        return area / core_area

    starting = utilization(start)
    placed_utilization = utilization(placed)
    target = float(settings["utilization"])
    note(f"utilization {100 * starting:.2f}% at the floorplan, {100 * placed_utilization:.2f}% placed")
    report.check(target - 0.01 <= starting <= target + 0.001,
                 f"starting utilization {100 * starting:.2f}%, target {100 * target:.0f}%")
    report.check(placed_utilization <= target + 0.10,
                 f"placed utilization {100 * placed_utilization:.2f}% is over {100 * (target + 0.10):.0f}%")

    # Macros: orientation, halos and facing pin edges
    macros = {name: component for name, component in placed["components"].items()
              if masters[component["master"]]["block"]}
    boxes = {name: box_of(component, masters, dbu) for name, component in macros.items()}
    halo = float(settings["macro_halo"])
    bank_floor = min((boxes[name][1] for name, c in macros.items() if "512x16" in c["master"]), default=0)
    pixel_floor = min((boxes[name][1] for name, c in macros.items() if "2P_512x32" in c["master"]), default=0)
    for name, component in sorted(macros.items()):
        master = component["master"]
        if "512x16" in master:
            expected = "MX" if abs(boxes[name][1] - bank_floor) < 1e-3 else "R0"
        elif "2P_512x32" in master:
            expected = "MX" if abs(boxes[name][1] - pixel_floor) < 1e-3 else "R0"
        else:
            expected = "R0"
        report.check(component["orient"] == expected, f"macro {name} is {component['orient']}, not {expected}")
        report.check(component["status"] in ("FIXED", "COVER") or component["status"] == "PLACED",
                     f"macro {name} is not placed")
        report.check(core[0] - 1e-6 <= boxes[name][0] and boxes[name][2] <= core[2] + 1e-6 and
                     core[1] - 1e-6 <= boxes[name][1] and boxes[name][3] <= core[3] + 1e-6,
                     f"macro {name} lies outside the core")
    note(f"{len(macros)} macros, orientations " +
         ", ".join(f"{orient} {sum(1 for c in macros.values() if c['orient'] == orient)}"
                   for orient in sorted({c['orient'] for c in macros.values()})))
    gap_pin = float(settings["min_pin_edge_gap"])
    gap_side = float(settings["min_bank_gap"])
    names = sorted(macros)
    for index, one in enumerate(names):
        for other in names[index + 1:]:
            a, b = boxes[one], boxes[other]
            report.check(not overlaps(a, b), f"macros {one} and {other} overlap")
            x_overlap = a[0] < b[2] and b[0] < a[2]
            y_overlap = a[1] < b[3] and b[1] < a[3]
            if y_overlap and not x_overlap:
                gap = max(b[0] - a[2], a[0] - b[2])
                report.check(gap >= gap_side - 1e-3, f"macros {one} and {other} stand {gap:.2f} um apart")
            if x_overlap and not y_overlap:
                lower, upper = (one, other) if a[1] < b[1] else (other, one)
                gap = boxes[upper][1] - boxes[lower][3]
                facing = (pin_edge(macros[lower], boxes[lower])[0] == "top" and
                          pin_edge(macros[upper], boxes[upper])[0] == "bottom")
                needed = gap_pin if facing else gap_side
                report.check(gap >= needed - 1e-3,
                             f"macros {lower} and {upper} stand {gap:.2f} um apart, under {needed:.0f} um")
    in_halo = []
    halos = {name: [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for name, box in boxes.items()}
    for name, component in placed["components"].items():
        if name in macros or component["status"] is None:
            continue
        box = box_of(component, masters, dbu)
        for macro, keep_out in halos.items():
            if overlaps(box, keep_out):
                in_halo.append(f"{name} in the halo of {macro}")
                break
    note(f"{len(in_halo)} cells inside the {halo:.0f} um macro halos")
    report.check(not in_halo, f"{len(in_halo)} cells inside macro halos, such as {in_halo[:1]}")
    soft = sum(1 for blockage in placed["blockages"] if blockage["soft"])
    note(f"{soft} soft blockages at channel mouths")
    report.check(soft >= 1, "no soft blockage at the channel mouths")

    # Pin sides and supply pins
    sides = {"west": settings["pins_west"], "east": settings["pins_east"], "north": settings["pins_north"]}
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(set(pin["layers"]) <= {"TopMetal1"}, f"supply pin {name} on {pin['layers']}")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        edge = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else
                "north" if abs(y - die[3]) < 1 else "south" if abs(y - die[1]) < 1 else "inside")
        expected = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if edge not in expected:
            wrong.append(f"{name} on {edge}")
    note(f"{len(placed['pins'])} pins, {len(wrong)} on a wrong side")
    report.check(not wrong, f"pins on a wrong side: {', '.join(wrong[:5])}")

    # Routing layers, tracks and grid layers
    report.check(settings["signal_layers"] == "Metal1-Metal5", f"signal layers {settings['signal_layers']}")
    pitches = {"X": float(settings["track_pitch_x"]), "Y": float(settings["track_pitch_y"])}
    for layer in settings["track_layers"]:
        for axis, pitch in pitches.items():
            steps = [track[3] / dbu for track in placed["tracks"] if track[4] == layer and track[0] == axis]
            report.check(steps and all(abs(step - pitch) < 1e-6 for step in steps),
                         f"{layer} tracks in {axis} at {steps}, not {pitch}")
    grid_layers = set().union(*placed["special_layers"].values()) if placed["special_layers"] else set()
    note(f"grid layers {', '.join(sorted(grid_layers))}")
    report.check("TopMetal2" not in grid_layers, "the grid draws on TopMetal2")
    report.check({"Metal1", "Metal5", "TopMetal1"} <= grid_layers, "the grid lacks Metal1, Metal5 or TopMetal1")

    check_chains(placed, settings, masters, report, note)


def check_chains(placed, settings, masters, report, note):
    """Ten chains from scan_in[i] to scan_out[i], each on one clock, none ending on the first flop of a pair."""
    components = placed["components"]
    pins_of_net = placed["nets"]
    net_of = {}
    for net, connections in pins_of_net.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def direction(owner, pin):
        if owner == "PIN":
            return placed["pins"].get(pin, {}).get("direction", "INPUT")
        return masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        root = None
        for owner, pin in pins_of_net.get(net, []):
            if owner == "PIN" and direction(owner, pin) == "INPUT":
                root = pin
        if root is None and depth < 64:
            for owner, pin in pins_of_net.get(net, []):
                if owner != "PIN" and direction(owner, pin) == "OUTPUT":
                    inputs = [p for p, info in masters[components[owner]["master"]]["pins"].items()
                              if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (owner, p) in net_of]
                    if "CLK" in inputs:
                        inputs = ["CLK"]
                    if len(inputs) == 1:
                        root = clock_root(net_of[(owner, inputs[0])], depth + 1)
        roots[net] = root
        return root

    def is_repeater(owner):
        pins = masters[components[owner]["master"]]["pins"].values()
        signals = [info["direction"] for info in pins if info["use"] == "SIGNAL"]
        return sorted(signals) == ["INPUT", "OUTPUT"]

    def output_of(owner):
        return next(pin for pin, info in masters[components[owner]["master"]]["pins"].items()
                    if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL")

    def reach(net):
        """Loads and ports behind a net, through buffers and inverters."""
        loads, ports, todo, seen_nets = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in seen_nets:
                continue
            seen_nets.add(current)
            for owner, pin in pins_of_net.get(current, []):
                if owner == "PIN":
                    if direction(owner, pin) == "OUTPUT":
                        ports.append(pin)
                elif direction(owner, pin) != "INPUT":
                    continue
                elif is_repeater(owner):
                    todo.append(net_of.get((owner, output_of(owner))))
                else:
                    loads.append((owner, pin))
        return loads, ports

    flops = sorted(name for name, c in components.items() if "SCD" in masters[c["master"]]["pins"])
    stitched = [name for name in flops if (name, "SCD") in net_of]
    if not stitched:
        report.check(False, f"no scan chain is stitched ({len(flops)} scan flops)")
        return
    expected = []
    plan = settings["scan_chains"]
    for clock, count in zip(plan[0::2], plan[1::2]):
        expected += [clock] * int(count)
    seen = set()
    for index, clock in enumerate(expected):
        port_out = f"scan_out[{index}]"
        net = placed["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain = []
        reached = False
        while net is not None:
            loads, ports = reach(net)
            if port_out in ports and chain:
                reached = True
                break
            following = [owner for owner, pin in loads if pin == "SCD"]
            if len(following) != 1 or following[0] in seen:
                report.check(False, f"chain {index} breaks after {len(chain)} flops")
                break
            seen.add(following[0])
            chain.append(following[0])
            net = net_of.get((following[0], "Q"))
        if not reached:
            report.check(False, f"chain {index} does not reach {port_out}")
            continue
        clocks = {clock_root(net_of.get((flop, "CLK"))) for flop in chain}
        report.check(clocks == {clock}, f"chain {index} runs on {sorted(map(str, clocks))}, not {clock}")
        last_loads = [load for load in reach(net_of[(chain[-1], "Q")])[0] if load[1] != "SCD"]
        first_stage = (len(last_loads) == 1 and last_loads[0][1] == "D" and
                       clock_root(net_of.get((last_loads[0][0], "CLK"))) == clock)
        report.check(not first_stage, f"chain {index} ends on {chain[-1]}, the first stage before {last_loads[0][0]}"
                     if first_stage else "")
        note(f"chain {index} on {clock}: {len(chain)} flops")
    missing = len(flops) - len(seen)
    report.check(missing == 0, f"{missing} scan flops on no chain")


# Mutants

def mutate(name, placed, start, settings, masters):
    """A copy of the inputs with one fault planted."""
    placed = copy.deepcopy(placed)
    start = copy.deepcopy(start)
    settings = copy.deepcopy(settings)
    dbu = placed["dbu"]
    macros = sorted(n for n, c in placed["components"].items() if masters[c["master"]]["block"])
    cells = sorted(n for n, c in placed["components"].items() if not masters[c["master"]]["block"])
    if name == "turned_bank":
        bank = next(n for n in macros if "512x16" in placed["components"][n]["master"])
        placed["components"][bank]["orient"] = "R180"
    elif name == "cell_in_halo":
        macro = placed["components"][macros[0]]
        placed["components"][cells[0]].update(x=macro["x"] - 5 * dbu, y=macro["y"])
    elif name == "pin_on_wrong_side":
        pin = next(p for p in sorted(placed["pins"]) if p.startswith("pix_"))
        placed["pins"][pin]["x"] = placed["die"][2]
    elif name == "stretched_die":
        placed["die"][2] += int(0.05 * (placed["die"][2] - placed["die"][0]))
    elif name == "sparse_start":
        for cell in cells[::2]:
            start["components"].pop(cell, None)
    elif name == "narrow_pixel_channel":
        pixel = sorted((n for n in macros if "2P_512x32" in placed["components"][n]["master"]),
                       key=lambda n: placed["components"][n]["y"])
        placed["components"][pixel[1]]["y"] -= 70 * dbu
    elif name == "grid_on_top_metal2":
        placed["special_layers"]["VDD"].add("TopMetal2")
    elif name == "chain_across_clocks":
        camera_net = placed["pins"]["clk_cam"]["net"]
        flop = next(owner for net in sorted(placed["nets"]) for owner, pin in placed["nets"][net]
                    if pin == "SCD" and (owner, "CLK") not in placed["nets"][camera_net])
        for net, connections in placed["nets"].items():
            if (flop, "CLK") in connections:
                connections.remove((flop, "CLK"))
        placed["nets"][camera_net].append((flop, "CLK"))
    elif name == "broken_chain":
        for connections in placed["nets"].values():
            scan_loads = [c for c in connections if c[1] == "SCD"]
            if scan_loads:
                connections.remove(scan_loads[0])
                break
    elif name == "signal_layer_above_metal5":
        settings["signal_layers"] = "Metal1-TopMetal1"
    else:
        raise SystemExit(f"check floorplan: unknown mutant {name}")
    return placed, start, settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--outline-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--mutants")
    args = parser.parse_args()

    settings = read_settings(args.config)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    masters = {}
    read_lef(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), masters)
    for master in settings["macro_masters"]:
        read_lef(os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef"), masters)
    placed = read_def(args.placed)
    start = read_def(args.start_def)

    # Take the core from the rows before macros cut them
    start["rows"] = read_def(args.outline_def)["rows"]

    if args.mutants:
        escaped = []
        for line in open(args.mutants):
            name = line.split("#")[0].strip()
            if not name:
                continue
            report = Report()
            check(*mutate(name, placed, start, settings, masters), masters, report, quiet=True)
            state = "caught" if report.failures else "MISSED"
            print(f"check floorplan: mutant {name}: {state}" +
                  (f" ({report.failures[0]})" if report.failures else ""))
            if not report.failures:
                escaped.append(name)
        print(f"check floorplan: {'FAIL' if escaped else 'PASS'}, {len(escaped)} mutants missed")
        return 1 if escaped else 0

    report = Report()
    check(placed, start, settings, masters, report)
    for failure in report.failures:
        print(f"check floorplan: FAIL {failure}")
    print(f"check floorplan: {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
