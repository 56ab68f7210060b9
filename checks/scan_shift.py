#!/usr/bin/env python3
"""Scan shift simulation of every chain."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CHAINS = 10
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$|assign$")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")


def read_netlist(path):
    """Cells with their single-net pins, and the loads of each net."""
    cells = {}
    loads = defaultdict(list)
    text = open(path).read()

    # Take an assign as a buffer
    for target, source in ASSIGN.findall(text):
        cells[f"assign {target}"] = ("assign", {"A": source, "X": target})
        loads[source].append((f"assign {target}", "A"))

    # Read the cell instances
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y", "Z", "GCLK"):
                loads[net].append((name, pin))
    return cells, loads


def next_stop(net, cells, loads):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    while pending:
        net, inverted = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append((net, inverted))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SCD":
                stops.append((name, inverted))
            elif pin == "A" and PASS_CELL.match(master):
                output = pins.get("X", pins.get("Y"))
                pending.append((output, inverted + master.startswith("sg13g2_inv")))
    return stops


def trace_chains(path):
    """Flops from each scan_in port to its scan_out port."""
    cells, loads = read_netlist(path)
    lengths = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stop(net, cells, loads)
            if len(stops) != 1:
                raise ValueError(f"chain {chain} branches or ends after {len(flops)} flops "
                                 f"at net {net}: {[stop for stop, _ in stops][:4]}")
            stop, inverted = stops[0]
            inversions += inverted
            if stop.startswith("scan_out"):
                break
            if stop in flops:
                raise ValueError(f"chain {chain} loops at {stop}")
            flops.append(stop)
            net = cells[stop][1]["Q"]
        if stop != f"scan_out[{chain}]":
            raise ValueError(f"chain {chain} ends at {stop}")
        print(f"scan shift: chain {chain} traced, {len(flops)} flops, {inversions} inverters")
        lengths.append(len(flops))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Trace the chains in the netlist
    print(f"scan shift: tracing {args.netlist}")
    try:
        lengths = trace_chains(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan shift: cannot trace the chains: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # Build the bench in Verilator
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    os.makedirs(args.work, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
             "+define+FUNCTIONAL", "--Mdir", os.path.join(args.work, "obj"), "-o", "scan_shift",
             *args.models, args.netlist, bench]
    print(f"scan shift: building the bench in {args.work}")
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"scan shift: the build failed, see {log.name}")
            print("SCAN SHIFT FAIL")
            return 1

    # Shift from a random start state
    run = [os.path.join(args.work, "obj", "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7",
           *[f"+length{chain}={length}" for chain, length in enumerate(lengths)]]
    result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout.splitlines():
        if "SCAN SHIFT FAIL" not in result.stdout:
            print("SCAN SHIFT FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
