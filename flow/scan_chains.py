#!/usr/bin/env python3
"""Scan chain order by location, one clock per chain."""

import argparse
import json
import sys
from collections import defaultdict


def tcl_word(name):
    return "{" + name + "}"


def build_units(flops):
    """Join each flop that only feeds one other flop's data pin to it, so the pair stays adjacent."""
    by_name = {flop["name"]: flop for flop in flops}
    successor = {}
    predecessors = defaultdict(int)
    for flop in flops:
        following = flop["feeds"]
        if following and following in by_name and by_name[following]["domain"] == flop["domain"]:
            successor[flop["name"]] = following
            predecessors[following] += 1
    for name, following in list(successor.items()):
        if predecessors[following] > 1:
            del successor[name]
    heads = set(by_name) - set(successor.values())
    units = []
    seen = set()
    for name in sorted(heads):
        unit = [name]
        seen.add(name)
        while unit[-1] in successor and successor[unit[-1]] not in seen:
            unit.append(successor[unit[-1]])
            seen.add(unit[-1])
        units.append(unit)
    # Loops of pairs have no head: break them anywhere
    for name in sorted(set(by_name) - seen):
        unit = [name]
        seen.add(name)
        while unit[-1] in successor and successor[unit[-1]] not in seen:
            unit.append(successor[unit[-1]])
            seen.add(unit[-1])
        units.append(unit)
    return units, successor


def serpentine(units, position, descending, band):
    """Order units in horizontal bands, alternating direction in each band."""
    rows = defaultdict(list)
    for unit in units:
        x, y = position(unit)
        rows[int(y // band)].append(unit)
    order = []
    keys = sorted(rows, reverse=descending)
    for index, key in enumerate(keys):
        row = sorted(rows[key], key=lambda unit: position(unit)[0], reverse=bool(index % 2))
        order.extend(row)
    return order


def u_path(units, position, band):
    """Down the west half of a stripe and back up the east half, so both chain ends lie north."""
    if len(units) < 2:
        return units
    xs = sorted(position(unit)[0] for unit in units)
    middle = xs[len(xs) // 2]
    west = [unit for unit in units if position(unit)[0] < middle]
    east = [unit for unit in units if position(unit)[0] >= middle]
    return serpentine(west, position, True, band) + serpentine(east, position, False, band)


def split_by_count(units, count, size):
    """Cut the units, sorted by x, into stripes of nearly equal flop counts."""
    total = sum(size(unit) for unit in units)
    groups = [[] for _ in range(count)]
    running = 0
    for unit in units:
        index = min(count - 1, int(running * count / max(total, 1)))
        groups[index].append(unit)
        running += size(unit)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops")
    parser.add_argument("chains_tcl")
    parser.add_argument("chains_json")
    parser.add_argument("--band", type=float, default=20.0)
    args = parser.parse_args()
    with open(args.flops) as handle:
        facts = json.load(handle)
    flops = facts["flops"]
    plan = facts["chains"]
    by_name = {flop["name"]: flop for flop in flops}

    # Flops by clock
    domains = defaultdict(list)
    for flop in flops:
        domains[flop["domain"]].append(flop)
    unknown = sorted(set(domains) - set(plan))
    if unknown:
        raise SystemExit(f"scan chains: flops on clocks without chains: {', '.join(unknown)}")

    units, successor = build_units(flops)
    units_by_domain = defaultdict(list)
    for unit in units:
        units_by_domain[by_name[unit[0]]["domain"]].append(unit)

    def position(unit):
        return by_name[unit[0]]["x"], by_name[unit[0]]["y"]

    chains = []
    for domain, count in plan.items():
        members = sorted(units_by_domain.get(domain, []), key=lambda unit: (position(unit)[0], unit[0]))
        if len(members) < count:
            raise SystemExit(f"scan chains: {domain} has {len(members)} flops for {count} chains")
        for group in split_by_count(members, count, len):
            ordered = u_path(group, position, args.band)
            chains.append({"domain": domain, "flops": [name for unit in ordered for name in unit]})

    # A chain never ends on a flop whose only reader is the next flop's data pin
    for index, chain in enumerate(chains):
        last = chain["flops"][-1]
        if last in successor:
            raise SystemExit(f"scan chains: chain {index} ends on {last}, the first of a pair")

    wire = 0.0
    for chain in chains:
        for first, second in zip(chain["flops"], chain["flops"][1:]):
            a, b = by_name[first], by_name[second]
            wire += abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])

    with open(args.chains_tcl, "w") as out:
        out.write("# Scan chains, written by the chain script\n\nset scan_chain_order {\n")
        for index, chain in enumerate(chains):
            out.write(f"  {{{index} {chain['domain']} {{{' '.join(tcl_word(name) for name in chain['flops'])}}}}}\n")
        out.write("}\n")
    with open(args.chains_json, "w") as out:
        json.dump({"chains": chains, "pairs": len(successor), "wire_um": round(wire, 1)}, out, indent=1)
    for index, chain in enumerate(chains):
        print(f"scan chains: chain {index} on {chain['domain']}: {len(chain['flops'])} flops")
    print(f"scan chains: {len(successor)} flops kept next to the flop they feed, {wire:.0f} um of chain wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
