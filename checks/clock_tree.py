#!/usr/bin/env python3
"""Clock skew and insertion delay at each corner.

The skew spans every sink of a clock, macro clock pins included; the register skew spans its registers alone.
"""

import argparse
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CLOCKS = ("clk_core", "clk_cam", "clk_ring")
CORNERS = ("slow", "typ", "fast")


def run_corner(corner, args):
    """Latency of every sink at one corner, from its own timer session."""
    table = os.path.join(args.work, f"{corner}.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DEF=args.def_file, CLOCK_SDC=args.sdc,
                       CLOCK_SPEF=args.spef or "", CLOCK_MACROS=" ".join(args.macros), CLOCK_LEFS=" ".join(args.lef), CLOCK_OUT=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_latency.tcl")
    with open(os.path.join(args.work, f"{corner}.log"), "w") as log:
        subprocess.run(["openroad", "-exit", "-no_init", script], env=environment, stdout=log,
                       stderr=subprocess.STDOUT)
    if not os.path.exists(table):
        return corner, None
    return corner, [line.rstrip("\n").split("\t") for line in open(table)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--spef", help="parasitics for every corner; extracted from the layout if not given")
    parser.add_argument("--work", required=True, help="build folder")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Time the three corners side by side
    print(f"clock tree: {args.def_file}, parasitics {args.spef or 'extracted from the routed wires'}")
    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        results = dict(pool.map(lambda corner: run_corner(corner, args), CORNERS))

    # Tabulate each clock at each corner
    failures = [f"{corner}: the timer wrote no latencies, see {args.work}/{corner}.log"
                for corner in CORNERS if results[corner] is None]
    rows = [f"{'clock':<9} {'corner':<5} {'sinks':>6} {'macro':>5} {'min ns':>7} {'mean ns':>7} {'max ns':>7} "
            f"{'skew ns':>7} {'reg skew':>8}  latest sink"]
    for clock in CLOCKS:
        for corner in CORNERS:
            if results[corner] is None:
                continue
            sinks = [row for row in results[corner] if row[0] == clock]
            if not sinks:
                failures.append(f"{clock} at {corner}: no sinks")
                continue
            try:
                latencies = [(float(row[3]), row[2]) for row in sinks]
            except ValueError:
                latencies = []
            if len(latencies) < len(sinks) or not all(math.isfinite(latency) for latency, _ in latencies):
                failures.append(f"{clock} at {corner}: a sink has no clock arrival")
                continue
            earliest, latest = min(latencies), max(latencies)
            if latest[0] <= 0.0:
                failures.append(f"{clock} at {corner}: no insertion delay, so no tree was built")
            macros = sum(1 for row in sinks if row[1] == "macro")
            mean = sum(latency for latency, _ in latencies) / len(latencies)
            registers = [float(row[3]) for row in sinks if row[1] != "macro"]
            register_skew = f"{max(registers) - min(registers):>8.3f}" if registers else f"{'-':>8}"
            rows.append(f"{clock:<9} {corner:<5} {len(sinks):>6} {macros:>5} {earliest[0]:>7.3f} {mean:>7.3f} "
                        f"{latest[0]:>7.3f} {latest[0] - earliest[0]:>7.3f} {register_skew}  {latest[1]}")

    # Print and keep the table
    with open(os.path.join(args.work, "clock_tree.txt"), "w") as report:
        report.write("".join(row + "\n" for row in rows))
    for row in rows:
        print(row)
    for failure in failures:
        print(f"clock tree: {failure}")
    if failures:
        print(f"CLOCK TREE FAIL: {len(failures)} problems")
        return 1
    print(f"CLOCK TREE PASS: {len(CLOCKS)} clocks at {len(CORNERS)} corners, table in {args.work}/clock_tree.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
