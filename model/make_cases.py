# Solve case generator

import argparse
import itertools
import os
import random
import sys

from ora_model import (GRID, Window, case_words, map_bit, map_from_sites, run, site_cost, sites_of,
                       unpack_descriptor, worst_cycles, write_case)

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Sizes that the design is built at, ASSIGN_SIZE of ora_top
SIZES = (48, 64)


def case_folder(size):
    return os.path.join(CASE_FOLDER, f"size{size}")


def all_sites():
    return [(row, col) for row in range(GRID) for col in range(GRID)]


def near_worst(size):
    # Sources fill the top two rows and targets run down the first columns, so the costs
    # are nearly separable and every new source reaches all matched targets before a free one
    sources = [(row, col) for row in range(2) for col in range(GRID)]
    targets = [(row, col) for row in range(2, GRID) for col in range(2) if (row, col) != (2, 1)]
    targets += [(row, 2) for row in range(27, GRID)]
    return map_from_sites(sources), map_from_sites(targets), Window()


def ties_equal(size):
    # Two assignments of cost 6, told apart only by the strictly-smaller rule
    sources = [(0, 1), (3, 1)]
    targets = [(2, 1), (2, 2)]
    loaded_target = (2, 3)
    return map_from_sites(sources + [loaded_target]), map_from_sites(targets + [loaded_target]), Window()


def ties_lane(size):
    # Columns 1 and N - 8 tie for the only source, and column N - 8 sits in lane 0
    source = (10, 4)
    targets = [(0, 0), (6, 4)]
    targets += [(row, col) for row in range(6, 9) for col in range(14, GRID)][:size - 10]
    targets += [(14, 4)]
    targets += [(GRID - 1, col) for col in range(25, GRID)]
    return map_from_sites([source]), map_from_sites(targets), Window()


def rect_partial(size):
    generator = random.Random(50)
    window = Window(4, 27, 2, 29)
    inside = [site for site in all_sites() if window.contains(*site)]
    sources = generator.sample(inside, size - 6)
    free = [site for site in all_sites() if site not in set(sources)]
    targets = generator.sample(free, 29)
    return map_from_sites(sources), map_from_sites(targets), window


def overflow(size):
    generator = random.Random(64)
    atoms = [site for site in all_sites() if generator.random() < 0.5]
    targets = [site for site in all_sites() if generator.random() < 0.3]
    return map_from_sites(atoms), map_from_sites(targets), Window()


def partly_loaded_targets(size):
    generator = random.Random(3)
    atoms = [site for site in all_sites() if generator.random() < 0.5]
    targets = [(row, col) for row in range(12, 20) for col in range(GRID)]
    return map_from_sites(atoms), map_from_sites(targets), Window(0, 19, 0, 23)


def random_full(size):
    generator = random.Random(4096)
    chosen = generator.sample(all_sites(), 2 * size + 6)
    loaded_targets = chosen[:6]
    atoms = chosen[6:6 + size] + loaded_targets
    targets = chosen[6 + size:] + loaded_targets
    return map_from_sites(atoms), map_from_sites(targets), Window()


def edge_window(size):
    generator = random.Random(31)
    window = Window(26, 31, 27, 31)
    atoms = [site for site in all_sites() if generator.random() < 0.4]
    targets = [(row, GRID - 1) for row in range(0, GRID, 2)] + [(GRID - 1, col) for col in range(0, GRID, 3)]
    targets += [(0, col) for col in range(0, GRID, 4)]
    return map_from_sites(atoms), map_from_sites(targets), window


def empty(size):
    atoms = [(row, col) for row in range(8, 16) for col in range(8, 16)]
    targets = [(row, col) for row in range(8, 12) for col in range(8, 16)]
    return map_from_sites(atoms), map_from_sites(targets), Window(8, 15, 8, 15)


CASES = [near_worst, ties_equal, ties_lane, rect_partial, overflow, partly_loaded_targets, random_full, edge_window, empty]


# Intent checks

def check_moves(name, occupancy, target_map, window, result):
    for word in result.moves:
        move = unpack_descriptor(word)
        source, target = move["source"], move["target"]
        assert map_bit(occupancy, *source) and window.contains(*source), f"{name}: source {source}"
        assert not map_bit(target_map, *source), f"{name}: source {source} is a target"
        assert map_bit(target_map, *target) and not map_bit(occupancy, *target), f"{name}: target {target}"
        assert move["cost"] == site_cost(source, target), f"{name}: cost of {source} to {target}"


def check_intent(name, occupancy, target_map, window, result, size):
    compaction = result.compaction
    check_moves(name, occupancy, target_map, window, result)
    moves = [unpack_descriptor(word) for word in result.moves]
    loaded_targets = [site for site in sites_of(target_map) if map_bit(occupancy, *site)]

    if name == "near_worst":
        assert compaction.nr == size and result.solution.row_steps == size * (size + 1) // 2
    elif name == "ties_equal":
        pairs = {(move["source"], move["target"]) for move in moves}
        assert pairs == {((0, 1), (2, 1)), ((3, 1), (2, 2))}
        other = site_cost((0, 1), (2, 2)) + site_cost((3, 1), (2, 1))
        assert other == result.total_cost == 6
        assert (2, 3) not in compaction.sources + compaction.targets
    elif name == "ties_lane":
        first, second = compaction.targets[1], compaction.targets[size - 8]
        assert site_cost(compaction.sources[0], first) == site_cost(compaction.sources[0], second)
        assert moves[0]["target"] == first and compaction.nc == size and not compaction.tgt_overflow
    elif name == "rect_partial":
        assert compaction.nc == size - 6 and compaction.nr < compaction.nc
    elif name == "overflow":
        assert compaction.src_overflow and compaction.tgt_overflow and compaction.nr == size
    elif name == "partly_loaded_targets":
        assert compaction.src_overflow and compaction.tgt_overflow
        assert any(window.contains(*site) for site in loaded_targets)
        assert any(not window.contains(*site) for site in loaded_targets)
    elif name == "random_full":
        assert compaction.nr == compaction.nc == size and loaded_targets
        assert not compaction.src_overflow and not compaction.tgt_overflow
    elif name == "edge_window":
        assert any(site[0] == GRID - 1 or site[1] == GRID - 1 for site in compaction.sources)
        assert compaction.nr > 0
    elif name == "empty":
        assert compaction.nr == 0 and compaction.n_src > 0 and not result.moves


def brute_force_total(result):
    compaction = result.compaction
    rows, cols = compaction.row_sites, compaction.col_sites
    return min(sum(site_cost(rows[row], cols[col]) for row, col in enumerate(choice))
               for choice in itertools.permutations(range(len(cols)), len(rows)))


def write_cases(size, folder):
    os.makedirs(folder, exist_ok=True)
    print(f"writing the cases at N = {size} into {os.path.relpath(folder)}")
    print(f"{'case':24s} {'src':>4s} {'tgt':>4s} {'pairs':>5s} {'cost':>6s} {'steps':>5s} {'cycles':>6s}")
    for builder in CASES:
        name = builder.__name__
        instance = builder(size)
        if instance is None:
            print(f"{name:24s} skipped at this size")
            continue
        occupancy, target_map, window = instance
        result = run(occupancy, target_map, window, size)
        check_intent(name, occupancy, target_map, window, result, size)
        if result.compaction.nc <= 7:
            assert brute_force_total(result) == result.total_cost, f"{name}: not optimal"

        # Write the case
        words = case_words(occupancy, target_map, window, result)
        write_case(os.path.join(folder, f"{name}.mem"), words)
        compaction = result.compaction
        print(f"{name:24s} {compaction.n_src:4d} {compaction.n_tgt:4d} {compaction.nr:5d} {result.total_cost:6d} "
              f"{result.solution.row_steps:5d} {result.cycles:6d}")
    print(f"row-step bound {size * (size + 1) // 2}, cycle bound {worst_cycles(size)}")


def main():
    parser = argparse.ArgumentParser(description="Write the solve cases, each size into its own folder")
    parser.add_argument("--size", type=int, help="one size only (default: every size)")
    parser.add_argument("--out", help="folder for the one size (default: tests/cases/size<N>)")
    arguments = parser.parse_args()
    if arguments.out and not arguments.size:
        parser.error("--out needs --size")

    # Write each size
    for size in [arguments.size] if arguments.size else SIZES:
        write_cases(size, arguments.out or case_folder(size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
