#!/usr/bin/env python3
"""Compaction and emission vectors for the emit unit testbench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ora_model as model  # noqa: E402

GRID = model.GRID
HEADER_WORDS = 2
RECORD_WORDS = 323


def random_map(generator, density):
    return [sum(1 << col for col in range(GRID) if generator.random() < density) for _ in range(GRID)]


def random_window(generator):
    first_row, last_row = sorted(generator.randrange(GRID) for _ in range(2))
    first_col, last_col = sorted(generator.randrange(GRID) for _ in range(2))
    return model.Window(first_row, last_row, first_col, last_col)


def full_rows(rows):
    return [0xFFFFFFFF if row in rows else 0 for row in range(GRID)]


def slow_scan(size):
    # Whole rows of sources, then whole rows of targets, the last target in row 31
    source_rows = (size + 31) // 32
    occupancy = full_rows(range(source_rows))
    targets = [0] * GRID
    needed = size - 1
    for row in range(source_rows, GRID - 1):
        if needed == 0:
            break
        take = min(needed, 32)
        targets[row] = (1 << take) - 1
        needed -= take
    targets[GRID - 1] = 1 << 31
    return occupancy, targets, model.Window()


def make_case(kind, generator, size):
    window = model.Window()
    if kind == "random":
        occupancy = random_map(generator, generator.choice([0.02, 0.05, 0.1, 0.3, 0.5, 0.7, 0.95]))
        targets = random_map(generator, generator.choice([0.02, 0.05, 0.1, 0.3, 0.5, 0.9]))
        window = random_window(generator)
    elif kind == "full_window":
        occupancy = random_map(generator, generator.random())
        targets = random_map(generator, generator.random() * 0.2)
    elif kind == "sparse":
        occupancy = random_map(generator, 0.03)
        targets = random_map(generator, 0.03)
        window = random_window(generator)
    elif kind == "no_atoms":
        occupancy = [0] * GRID
        targets = random_map(generator, 0.1)
    elif kind == "no_targets":
        occupancy = random_map(generator, 0.3)
        targets = [0] * GRID
    elif kind == "empty_window":
        occupancy = random_map(generator, 0.5)
        targets = random_map(generator, 0.1)
        first, second = generator.sample(range(GRID), 2)
        low, high = min(first, second), max(first, second)
        if generator.random() < 0.5:
            window = model.Window(high, low, 0, GRID - 1)
        else:
            window = model.Window(0, GRID - 1, high, low)
    elif kind == "single_site":
        occupancy = random_map(generator, 0.5)
        targets = random_map(generator, 0.1)
        row, col = generator.randrange(GRID), generator.randrange(GRID)
        window = model.Window(row, row, col, col)
    elif kind == "all_set":
        occupancy = [0xFFFFFFFF] * GRID
        targets = [0xFFFFFFFF] * GRID
    elif kind == "edge_columns":
        occupancy = [generator.choice([0, 1, 1 << 31, (1 << 31) | 1]) for _ in range(GRID)]
        targets = [generator.choice([0, 2, 1 << 30, (1 << 30) | 2, 0xFFFFFFFF]) for _ in range(GRID)]
    elif kind == "equal":
        sites = generator.sample([(row, col) for row in range(GRID) for col in range(GRID)], 2 * (size // 2))
        half = len(sites) // 2
        occupancy = model.map_from_sites(sites[:half])
        targets = model.map_from_sites(sites[half:])
    elif kind == "targets_fewer":
        occupancy = random_map(generator, 0.6)
        targets = random_map(generator, 0.02)
    elif kind == "dense_rows":
        rows = generator.sample(range(GRID), 4)
        occupancy = full_rows(rows[:2])
        targets = full_rows(rows[2:])
    else:
        occupancy, targets, window = slow_scan(size)
    return occupancy, targets, window


def record(occupancy, targets, window, size):
    result = model.run(occupancy, targets, window, size)
    compaction = result.compaction
    counts = (compaction.n_src | compaction.n_tgt << 8 | compaction.nr << 16
              | int(compaction.rows_are_sources) << 23
              | int(compaction.src_overflow) << 24 | int(compaction.tgt_overflow) << 25)

    def sites(entries):
        words = [row << 5 | col for row, col in entries]
        return words + [0] * (64 - len(words))

    words = [window.register(), counts, compaction.nc]
    words += occupancy + targets
    words += sites(compaction.row_sites) + sites(compaction.col_sites)
    words += list(result.solution.col_of_row) + [0] * (64 - compaction.nr)
    words += result.moves + [0] * (64 - len(result.moves))
    assert len(words) == RECORD_WORDS
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--size", type=int, default=64)
    parser.add_argument("--cases", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Cover the named shapes first, then random maps
    kinds = ["slow_scan", "all_set", "no_atoms", "no_targets", "empty_window", "single_site", "equal",
             "targets_fewer", "dense_rows", "edge_columns", "sparse", "full_window"]
    generator = random.Random(arguments.seed)
    words = [0, arguments.size]
    shapes = {}
    for index in range(arguments.cases):
        kind = kinds[index] if index < len(kinds) else generator.choice(kinds[4:] + ["random"] * 8)
        occupancy, targets, window = make_case(kind, generator, arguments.size)
        words += record(occupancy, targets, window, arguments.size)
        shapes[kind] = shapes.get(kind, 0) + 1
    words[0] = arguments.cases

    with open(arguments.out, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")
    print(f"wrote {arguments.cases} cases for size {arguments.size} to {arguments.out}")
    print("shapes: " + ", ".join(f"{kind} {count}" for kind, count in sorted(shapes.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
