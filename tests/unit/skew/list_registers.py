#!/usr/bin/env python3
# Register list for the reset skew testbench

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# A smaller count means that the netlist lost most of the design
MIN_REGISTERS = 200
MIN_BITS = 2000

BLACK_BOX_FILES = ("ora_sram_*.sv", "ora_clock_gate.sv")
INSTANCES = ("dut", "cleared")

# Yosys cells that hold state, with the pins that clear or load them without a clock
STATE_CELLS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
    "$dlatch": ("EN",), "$adlatch": ("EN", "ARST"), "$dlatchsr": ("EN", "SET", "CLR"), "$sr": ("SET", "CLR"),
}


def fail(message):
    print(f"list_registers: error: {message}", file=sys.stderr)
    sys.exit(1)


def run_yosys(script, log_path, stdout_path=None):
    command = ["yosys", "-q", "-l", str(log_path), "-p", script]
    output = open(stdout_path, "w") if stdout_path else subprocess.DEVNULL
    try:
        result = subprocess.run(command, stdout=output, stderr=subprocess.PIPE, text=True)
    except FileNotFoundError:
        fail("yosys is not on PATH")
    finally:
        if stdout_path:
            output.close()
    if result.returncode != 0:
        fail(f"yosys failed, see {log_path}\n{result.stderr[-2000:]}")


# Read the design files and find the wrappers to keep closed
def design_sources(root):
    design = json.loads((root / "design.json").read_text())
    files = [root / name for name in design["files"]]
    black_boxes = []
    for path in files:
        if any(path.match(pattern) for pattern in BLACK_BOX_FILES):
            black_boxes += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    libraries = [kit / f"{macro}.v" for macro in design["macros"]]
    libraries += [kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    libraries += sorted((root / "tb/models").glob("*.v"))
    for path in files + libraries:
        if not path.is_file():
            fail(f"missing source {path}")
    if not black_boxes:
        fail("no SRAM wrapper or clock gate found to keep as a black box")
    return design["top"], files, libraries, black_boxes


# Walk the elaborated tree and record each variable's unpacked dimensions
def variable_shapes(ast):
    aliases = {}
    shapes = {}

    def collect_aliases(node):
        if isinstance(node, dict):
            if node.get("kind") in ("TypeAlias",):
                aliases[str(node["addr"])] = node.get("target", "")
            elif node.get("kind") in ("EnumType", "PackedStructType", "PackedUnionType"):
                aliases[str(node["addr"])] = "packed"
            for value in node.values():
                collect_aliases(value)
        elif isinstance(node, list):
            for item in node:
                collect_aliases(item)

    def unpacked_dimensions(type_text, depth=0):
        reference = re.match(r"^(\d+) ", type_text)
        if reference:
            target = aliases.get(reference.group(1))
            if target is None or depth > 20:
                fail(f"cannot resolve type {type_text}")
            return unpacked_dimensions(target, depth + 1)
        tail = re.search(r"\$((?:\[-?\d+:-?\d+\])+)$", type_text)
        if type_text == "packed" or not tail:
            return []
        ranges = re.findall(r"\[(-?\d+):(-?\d+)\]", tail.group(1))
        return [(int(left), int(right)) for left, right in ranges]

    def walk(node, path):
        if isinstance(node, list):
            for item in node:
                walk(item, path)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("kind")
        if kind == "Instance":
            walk(node.get("body", {}).get("members", []), path + [node["name"]])
            return
        if kind == "GenerateBlock":
            if node.get("isUninstantiated"):
                return
            if not node.get("name"):
                fail(f"unnamed generate block under {'.'.join(path)}")
            walk(node.get("members", []), path + [node["name"]])
            return
        if kind == "GenerateBlockArray":
            genvar = node.get("loopVariable", "").split(" ")[-1]
            for block in node.get("members", []):
                if block.get("kind") != "GenerateBlock" or block.get("isUninstantiated"):
                    continue
                index = [member.get("value") for member in block.get("members", [])
                         if member.get("kind") == "Parameter" and member.get("name") == genvar]
                if len(index) != 1:
                    fail(f"cannot find the index of generate block {node['name']} under {'.'.join(path)}")
                walk(block.get("members", []), path + [f"{node['name']}[{index[0]}]"])
            return
        if kind == "Variable":
            shapes[".".join(path + [node["name"]])] = unpacked_dimensions(node.get("type", ""))
            return
        for key, value in node.items():
            if isinstance(value, (dict, list)):
                walk(value, path)

    collect_aliases(ast)
    for member in ast.get("members", []):
        if member.get("kind") == "Instance":
            walk(member.get("body", {}).get("members", []), [])
    return shapes


# Name each state bit, and split unpacked arrays into elements
def register_slots(netlist, shapes, top, black_boxes):
    module = netlist["modules"].get(top)
    if module is None:
        fail(f"no module {top} in the netlist")

    names_of_bit = defaultdict(list)
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names_of_bit[bit].append((name, position))

    positions = defaultdict(set)
    control_bits = set()
    state_of_bit = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in STATE_CELLS:
            for pin in STATE_CELLS[kind]:
                control_bits.update(bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int))
            control_bits.update(bit for bit in cell["connections"].get("CLK", []) if isinstance(bit, int))
            for index, bit in enumerate(cell["connections"]["Q"]):
                if not isinstance(bit, int):
                    fail(f"state cell {cell_name} bit {index} drives a constant")
                names = names_of_bit.get(bit, [])
                driver = cell_name.removeprefix("$driver$")
                preferred = [entry for entry in names if driver.startswith(entry[0])]
                if len(names) == 1:
                    chosen = names[0]
                elif len(preferred) >= 1:
                    chosen = max(preferred, key=lambda entry: len(entry[0]))
                else:
                    fail(f"cannot name bit {index} of state cell {cell_name}: {names or 'no public net'}")
                positions[chosen[0]].add(chosen[1])
                state_of_bit[bit] = chosen
        elif kind.startswith("$mem"):
            if kind.startswith("$memrd") and not int(cell["parameters"].get("CLK_ENABLE", "0"), 2):
                continue
            if kind == "$meminit" or kind.startswith("$meminit"):
                continue
            fail(f"memory cell {cell_name} ({kind}) holds state that the list cannot copy")
        elif not kind.startswith("$") and kind not in black_boxes:
            fail(f"cell {cell_name} of unknown module {kind}")
        elif kind.startswith("$") and ("ff" in kind.lower() or "latch" in kind.lower()):
            fail(f"state cell {cell_name} of unhandled type {kind}")

    # Find the registers whose outputs reach a clock or asynchronous pin
    drivers = {}
    for cell in module["cells"].values():
        if cell["type"] in STATE_CELLS or not cell["type"].startswith("$"):
            continue
        directions = cell.get("port_directions", {})
        inputs = [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "input"
                  for bit in bits if isinstance(bit, int)]
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = inputs
    sources = set()
    seen = set()
    pending = list(control_bits)
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in state_of_bit:
            sources.add(state_of_bit[bit][0])
        else:
            pending.extend(drivers.get(bit, []))

    slots = []
    element_low = {}
    for name in sorted(positions):
        width = len(module["netnames"][name]["bits"])
        if name not in shapes:
            fail(f"register {name} is not a variable of the elaborated design")
        dimensions = shapes[name]
        if not dimensions:
            slots.append((name, width, sorted(positions[name]), name in sources, name))
            continue

        # Unpacked arrays lie in the net with the leftmost element in the top bits
        indices = [[]]
        for left, right in dimensions:
            step = 1 if right >= left else -1
            indices = [prefix + [value] for prefix in indices for value in range(left, right + step, step)]
        if width % len(indices):
            fail(f"register {name} of {width} bits does not split into {len(indices)} elements")
        element = width // len(indices)
        for order, index in enumerate(indices):
            low = (len(indices) - 1 - order) * element
            reference = name + "".join(f"[{value}]" for value in index)
            element_low[reference] = (low, element)
            bits = sorted(position - low for position in positions[name] if low <= position < low + element)
            if bits:
                slots.append((reference, element, bits, name in sources, name))

    # Check the element layout where yosys names a cell by its element
    for cell_name, cell in module["cells"].items():
        reference = cell_name.removeprefix("$driver$")
        if cell["type"] in STATE_CELLS and reference in element_low:
            low, element = element_low[reference]
            found = {state_of_bit[bit][1] for bit in cell["connections"]["Q"]}
            if not found <= set(range(low, low + element)):
                fail(f"cell {cell_name} does not sit in the bits assumed for {reference}")
    return slots


# Write the copy routines; the simulator inlines each call, so the bench calls each from one place
def emit(slots, register_count, bit_count, out_path):
    widest = max(slot[1] for slot in slots)
    first, second = INSTANCES

    def mask_of(width, bits):
        random = "$urandom()" if width <= 32 else "{" + ", ".join(["$urandom()"] * ((width + 31) // 32)) + "}"
        constant = sum(1 << bit for bit in bits)
        if len(bits) == width:
            return f"{width}'({random})"
        return f"({width}'({random}) & {width}'h{constant:x})"

    lines = ["// Registers of the design under test, generated for the reset skew testbench", ""]
    lines += [f"localparam int REGISTER_COUNT = {register_count};", f"localparam int REGISTER_BITS = {bit_count};",
              f"localparam int REGISTER_SLOTS = {len(slots)};", ""]
    lines.append("// Values chosen ahead of the writes before the edge")
    for index, (name, width, bits, source, _) in enumerate(slots):
        if not source:
            lines.append(f"logic [{width - 1}:0] chosen_{index};")
    lines.append("")

    lines += ["// Choose a random half of the cleared bits to take before the edge",
              "function automatic void choose_before_edge();",
              f"  logic [{widest - 1}:0] mask;"]
    for index, (name, width, bits, source, _) in enumerate(slots):
        if source:
            continue
        own, other = f"{first}.{name}", f"{second}.{name}"
        lines.append(f"  mask[{width - 1}:0] = {mask_of(width, bits)};")
        lines.append(f"  chosen_{index} = ({own} & ~mask[{width - 1}:0]) | ({other} & mask[{width - 1}:0]);")
    lines += ["endfunction", ""]

    lines += ["// Copy a random half of the cleared bits of the registers that drive clocks and asynchronous clears",
              "function automatic int copy_drivers_before_edge();",
              f"  logic [{widest - 1}:0] mask;",
              "  copy_drivers_before_edge = 0;"]
    for name, width, bits, source, _ in slots:
        if not source:
            continue
        own, other = f"{first}.{name}", f"{second}.{name}"
        lines.append(f"  mask[{width - 1}:0] = {mask_of(width, bits)};")
        lines.append(f"  copy_drivers_before_edge += $countones(({own} ^ {other}) & mask[{width - 1}:0]);")
        lines.append(f"  {own} = type({own})'(({own} & ~mask[{width - 1}:0]) | ({other} & mask[{width - 1}:0]));")
    lines += ["endfunction", ""]

    lines += ["// Write the chosen values, after the clears of those drivers have acted",
              "function automatic void write_chosen();"]
    for index, (name, width, bits, source, _) in enumerate(slots):
        if not source:
            own = f"{first}.{name}"
            lines.append(f"  {own} = type({own})'(chosen_{index});")
    lines += ["endfunction", ""]

    lines += ["// Copy a random half of the differing bits after the edge",
              "function automatic void copy_after_edge();",
              f"  logic [{widest - 1}:0] mask;"]
    for name, width, bits, source, _ in slots:
        own, other = f"{first}.{name}", f"{second}.{name}"
        lines.append(f"  mask[{width - 1}:0] = {mask_of(width, bits)};")
        lines.append(f"  {own} = type({own})'(({own} & ~mask[{width - 1}:0]) | ({other} & mask[{width - 1}:0]));")
    lines += ["endfunction", ""]

    lines += ["// Count the register bits in which the two instances differ",
              "function automatic int differing_bits();",
              "  differing_bits = 0;"]
    for name, width, bits, source, _ in slots:
        lines.append(f"  differing_bits += $countones({first}.{name} ^ {second}.{name});")
    lines += ["endfunction", ""]

    lines += ["// Print the registers in which the two instances differ",
              "function automatic void print_differences(input int limit);",
              "  int shown = 0;"]
    for name, width, bits, source, _ in slots:
        lines.append(f"  if ({first}.{name} != {second}.{name}) begin")
        lines.append(f"    if (shown < limit) $display(\"  %-56s %s %h, %s %h\", \"{name}\", \"{first}\", "
                     f"{first}.{name}, \"{second}\", {second}.{name});")
        lines.append("    shown++;")
        lines.append("  end")
    lines += ["  if (shown > limit) $display(\"  and %0d more\", shown - limit);", "endfunction", ""]

    Path(out_path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=Path, help="checkout that holds design.json and rtl/")
    parser.add_argument("--out", required=True, type=Path, help="include file to write")
    args = parser.parse_args()

    root = args.design.resolve()
    work = args.out.resolve().parent
    work.mkdir(parents=True, exist_ok=True)
    top, files, libraries, black_boxes = design_sources(root)
    print(f"reading {len(files)} design files of {top} with black boxes {' '.join(black_boxes)}", flush=True)

    options = ["--top", top, "--no-implicit-memories", "-D", "FUNCTIONAL"]
    options += [f"--blackboxed-module {name}" for name in black_boxes]
    options += [f"-v {path}" for path in libraries]
    read = "read_slang " + " ".join(options + [str(path) for path in files])

    # Elaborate once for the variable types and once for the netlist
    run_yosys(read.replace("read_slang ", "read_slang --dump-ast ", 1), work / "yosys_ast.log", work / "design_ast.json")
    run_yosys(f"{read}; hierarchy -check -top {top}; proc; flatten; write_json {work / 'design_netlist.json'}",
              work / "yosys_netlist.log")
    try:
        ast = json.loads((work / "design_ast.json").read_text())
        netlist = json.loads((work / "design_netlist.json").read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read the yosys output: {error}")

    shapes = variable_shapes(ast)
    slots = register_slots(netlist, shapes, top, black_boxes)
    if not slots:
        fail("no registers found")
    register_count = len({slot[4] for slot in slots})
    bit_count = sum(len(slot[2]) for slot in slots)
    if register_count < MIN_REGISTERS or bit_count < MIN_BITS:
        fail(f"only {register_count} registers of {bit_count} bits found, expected at least "
             f"{MIN_REGISTERS} and {MIN_BITS}")
    emit(slots, register_count, bit_count, args.out)
    sources = sorted({slot[4] for slot in slots if slot[3]})
    print(f"listed {register_count} registers of {bit_count} bits in {len(slots)} slots into {args.out}")
    print(f"{len(sources)} of them drive clocks or asynchronous clears: {' '.join(sources)}")
    (work / "registers.txt").write_text(
        "".join(f"{name} {width} {len(bits)}{' source' if source else ''}\n" for name, width, bits, source, _ in slots))


if __name__ == "__main__":
    main()
