# Reference model tests

import glob
import itertools
import os
import random
import sys
import traceback

from ora_model import (CASE_WORDS, GRID, PIXEL_MAX, SITES, ImagerConfig, Solver, Window, analytic_lines, bank_location,
                       case_words, compact, cost_matrix, descriptor, fill_banks, frame_from_map, image, map_bit,
                       map_from_sites, read_case, row_step_cycles, run, site_cost, solve, solve_cycles,
                       survey_instances, unpack_descriptor, worst_cycles)
import make_cases

CASE_FOLDER = make_cases.CASE_FOLDER


def random_map(generator, density):
    return map_from_sites([(row, col) for row in range(GRID) for col in range(GRID) if generator.random() < density])


def random_costs(generator, nr, nc, spread=GRID):
    sites = generator.sample([(row, col) for row in range(spread) for col in range(spread)], nr + nc)
    return cost_matrix(sites[:nr], sites[nr:])


# Textbook solve with eager potentials and the same tie rules
def eager_solve(cost, nc):
    nr = len(cost)
    infinite = float("inf")
    u = [0] * (nr + 1)
    v = [0] * (nc + 1)
    row_of = [0] * (nc + 1)
    way = [0] * (nc + 1)
    phase_steps = []
    for row in range(1, nr + 1):
        row_of[0] = row
        current = 0
        least = [infinite] * (nc + 1)
        used = [False] * (nc + 1)
        steps = 0
        while True:
            used[current] = True
            scanned = row_of[current]
            delta = infinite
            chosen = None
            steps += 1
            for col in range(1, nc + 1):
                if not used[col]:
                    reduced = cost[scanned - 1][col - 1] - u[scanned] - v[col]
                    if reduced < least[col]:
                        least[col] = reduced
                        way[col] = current
                    if least[col] < delta:
                        delta = least[col]
                        chosen = col
            for col in range(nc + 1):
                if used[col]:
                    u[row_of[col]] += delta
                    v[col] -= delta
                else:
                    least[col] -= delta
            current = chosen
            if row_of[current] == 0:
                break
        while current:
            before = way[current]
            row_of[current] = row_of[before]
            current = before
        phase_steps.append(steps)
    col_of_row = [0] * nr
    for col in range(1, nc + 1):
        if row_of[col]:
            col_of_row[row_of[col] - 1] = col - 1
    return col_of_row, u[1:], v[1:], phase_steps


# Imager

def test_imager_round_trip():
    generator = random.Random(1)
    config = ImagerConfig(x0=5, y0=3, pitch_x=6, pitch_y=5, roi_w=3, roi_h=2)
    occupancy = random_map(generator, 0.5)
    frame = frame_from_map(occupancy, config, lit=900, dark=40)
    result = image(frame, config, [3000] * SITES)
    assert result.status == "ok"
    assert result.occupancy == occupancy
    assert set(result.sums) == {6 * 900, 6 * 40}


def test_imager_full_scale():
    config = ImagerConfig(pitch_x=4, pitch_y=4, roi_w=4, roi_h=4)
    frame = frame_from_map([0xFFFFFFFF] * GRID, config, lit=PIXEL_MAX)
    thresholds = [65520] * SITES
    thresholds[7] = 65535
    result = image(frame, config, thresholds)
    assert result.sums[0] == 65520 and max(result.sums) < 1 << 16
    assert map_bit(result.occupancy, 0, 0) and not map_bit(result.occupancy, 0, 7)


def test_imager_pitch_clamp():
    generator = random.Random(2)
    occupancy = random_map(generator, 0.4)
    clamped = ImagerConfig(x0=1, y0=2, pitch_x=4, pitch_y=3, roi_w=2, roi_h=3)
    frame = frame_from_map(occupancy, clamped, lit=2000)
    for pitch_x, pitch_y in ((0, 0), (3, 1), (2, 2), (4, 3)):
        config = ImagerConfig(x0=1, y0=2, pitch_x=pitch_x, pitch_y=pitch_y, roi_w=2, roi_h=3)
        assert config.effective_pitch() == (4, 3)
        assert image(frame, config, [6000] * SITES).occupancy == occupancy


def test_imager_short_frame_and_line():
    config = ImagerConfig(x0=2, y0=1, pitch_x=5, pitch_y=3, roi_w=2, roi_h=2)
    frame = frame_from_map([0] * GRID, config)
    assert image(frame, config, [1] * SITES).status == "ok"
    assert image(frame[:-1], config, [1] * SITES).status == "short_frame"
    shortened = [list(line) for line in frame]
    last_column, first_line = config.region(GRID - 1, GRID - 1)
    shortened[first_line] = shortened[first_line][:last_column + 1]
    assert image(shortened, config, [1] * SITES).status == "short_line"


def test_imager_threshold_equal():
    config = ImagerConfig(roi_w=1, roi_h=1)
    frame = frame_from_map([1] * GRID, config, lit=100, dark=99)
    thresholds = [100] * SITES
    result = image(frame, config, thresholds)
    assert map_bit(result.occupancy, 0, 0) and not map_bit(result.occupancy, 0, 1)
    thresholds[0] = 101
    assert not map_bit(image(frame, config, thresholds).occupancy, 0, 0)


# Compaction

def test_compaction_rules():
    occupancy = map_from_sites([(0, 0), (1, 1), (2, 2), (5, 5), (9, 9)])
    target_map = map_from_sites([(1, 1), (3, 3), (4, 4), (9, 9), (30, 30)])
    result = compact(occupancy, target_map, Window(0, 5, 0, 5))
    assert result.sources == [(0, 0), (2, 2), (5, 5)]
    assert result.targets == [(3, 3), (4, 4), (30, 30)]
    assert result.rows_are_sources and result.nr == 3 and result.nc == 3


def test_compaction_overflow_and_order():
    occupancy = map_from_sites([(row, col) for row in range(4) for col in range(GRID)])
    target_map = map_from_sites([(row, col) for row in range(10, 13) for col in range(GRID)])
    result = compact(occupancy, target_map, Window())
    assert result.src_overflow and result.tgt_overflow
    assert result.sources == [(row, col) for row in range(2) for col in range(GRID)]
    assert result.targets[0] == (10, 0) and result.targets[-1] == (11, 31)
    result = compact(occupancy, target_map, Window(0, 1, 0, 31))
    assert not result.src_overflow and result.n_src == 64


def test_rows_choice():
    occupancy = map_from_sites([(0, col) for col in range(5)])
    target_map = map_from_sites([(9, col) for col in range(3)])
    result = compact(occupancy, target_map, Window())
    assert not result.rows_are_sources and result.nr == 3 and result.nc == 5
    assert result.row_sites == result.targets
    moves = run(occupancy, target_map, Window()).moves
    assert all(unpack_descriptor(word)["target"][0] == 9 for word in moves)
    target_map = map_from_sites([(9, col) for col in range(5)])
    assert compact(occupancy, target_map, Window()).rows_are_sources


# Cost and banks

def test_bank_layout():
    generator = random.Random(3)
    cost = random_costs(generator, 64, 64)
    banks = fill_banks(cost)
    for row in range(64):
        for col in range(64):
            bank, word = bank_location(row, col)
            assert bank == col % 8 and word == 8 * row + col // 8
            assert banks[bank][word] == cost[row][col]
    assert max(max(row) for row in cost) <= 1922
    assert site_cost((0, 0), (31, 31)) == 1922


# Solve

def test_brute_force_small():
    generator = random.Random(4)
    for _ in range(150):
        nr = generator.randint(1, 6)
        nc = generator.randint(nr, 7)
        cost = random_costs(generator, nr, nc, 6)
        solution = solve(cost)
        best = min(sum(cost[row][col] for row, col in enumerate(choice))
                   for choice in itertools.permutations(range(nc), nr))
        assert sum(cost[row][col] for row, col in enumerate(solution.col_of_row)) == best
        assert sorted(set(solution.col_of_row)) == sorted(solution.col_of_row)


def test_lazy_matches_eager():
    generator = random.Random(5)
    for index, (kind, sources, targets) in enumerate(survey_instances(generator, 28)):
        rows, cols = (sources, targets) if len(sources) <= len(targets) else (targets, sources)
        cost = cost_matrix(rows, cols)
        solution = solve(cost)
        col_of_row, u, v, phase_steps = eager_solve(cost, len(cols))
        assert solution.col_of_row == col_of_row, kind
        assert solution.phase_steps == phase_steps, kind
        assert solution.row_potential == u and solution.col_potential == v, kind
    for spread in (5, 6, 9) * 20:
        cost = random_costs(generator, 8, 10, spread)
        col_of_row, _, _, phase_steps = eager_solve(cost, 10)
        solution = solve(cost)
        assert solution.col_of_row == col_of_row and solution.phase_steps == phase_steps


def test_tie_strictly_smaller():
    cost = cost_matrix([(0, 1), (3, 1)], [(2, 1), (2, 2)])
    assert cost == [[4, 5], [1, 2]]
    solution = solve(cost)
    assert solution.col_of_row == [0, 1] and solution.phase_steps == [1, 2]


def test_tie_lowest_column():
    cost = [[50] * 64]
    cost[0][1] = 7
    cost[0][56] = 7
    assert solve(cost).col_of_row == [1]
    cost[0][0] = 7
    assert solve(cost).col_of_row == [0]


def test_masked_columns_ignored():
    generator = random.Random(6)
    cost = random_costs(generator, 20, 50)
    banks = fill_banks(cost)
    for bank in range(8):
        for word in range(8 * 20):
            if 8 * (word % 8) + bank >= 50:
                banks[bank][word] = 0
    solution = Solver(banks, 20, 50).solve()
    assert max(solution.col_of_row) < 50
    assert solution.col_of_row == solve(cost).col_of_row


def test_row_step_bound():
    generator = random.Random(7)
    for kind, sources, targets in survey_instances(generator, 21):
        rows, cols = (sources, targets) if len(sources) <= len(targets) else (targets, sources)
        solution = solve(cost_matrix(rows, cols))
        assert all(1 <= steps <= phase + 1 for phase, steps in enumerate(solution.phase_steps)), kind
    sources = [(0, col) for col in range(31)]
    targets = [(row, 31) for row in range(1, 32)]
    assert solve(cost_matrix(sources, targets)).phase_steps == list(range(1, 32))


def test_cycle_schedule():
    assert worst_cycles() == 512 + 12 * 2080 + 2 * 2080 + 3 * 64 + 400 == 30224
    assert worst_cycles() <= 36000
    assert solve_cycles(2, [1, 2]) == 16 + 36 + 5 + 7 + 400


def test_cycle_estimate_follows_size():
    assert [row_step_cycles(size) for size in (48, 56, 64)] == [10, 11, 12]
    assert worst_cycles(48) == 288 + 10 * 1176 + 2 * 1176 + 3 * 48 + 400 == 14944
    assert worst_cycles(56) == 392 + 11 * 1596 + 2 * 1596 + 3 * 56 + 400 == 21708

    # Compare the same phases at both sizes
    phase_steps = [1, 3, 2, 5]
    difference = solve_cycles(4, phase_steps, size=64) - solve_cycles(4, phase_steps, size=48)
    assert difference == 4 * (8 - 6) + 2 * sum(phase_steps)

    # Bound the bench's worst solve of the near-worst case at N = 48 and 64
    occupancy, target_map, window = make_cases.near_worst(48)
    result = run(occupancy, target_map, window, size=48)
    assert result.cycles == worst_cycles(48)
    assert 13605 <= result.cycles <= 36000
    occupancy, target_map, window = make_cases.near_worst(64)
    result = run(occupancy, target_map, window, size=64)
    assert result.compaction.nr == result.compaction.nc == 64
    assert result.cycles == worst_cycles(64) <= 36000


def test_potential_bounds():
    generator = random.Random(8)
    top = 1922
    for kind, sources, targets in survey_instances(generator, 35):
        rows, cols = (sources, targets) if len(sources) <= len(targets) else (targets, sources)
        bounds = solve(cost_matrix(rows, cols)).bounds
        assert 0 <= bounds.row_potential[0] and bounds.row_potential[1] <= top, kind
        assert -top <= bounds.col_potential[0] and bounds.col_potential[1] <= 0, kind
        assert 0 <= bounds.reduced_cost[0] and bounds.reduced_cost[1] <= 2 * top, kind
        assert bounds.phase_delta[1] <= top and bounds.candidate[1] <= 3 * top, kind
    assert len(analytic_lines()) == 5


def test_size_48():
    generator = random.Random(9)
    cost = random_costs(generator, 48, 48)
    solution = solve(cost, size=48)
    col_of_row, _, _, phase_steps = eager_solve(cost, 48)
    assert solution.col_of_row == col_of_row and solution.phase_steps == phase_steps
    occupancy = random_map(generator, 0.3)
    target_map = random_map(generator, 0.3)
    result = run(occupancy, target_map, Window(), size=48)
    assert result.compaction.n_src == 48 and result.compaction.src_overflow


# Descriptors and case files

def test_descriptor_packing():
    word = descriptor(1, 1922, (31, 0), (0, 31))
    assert word == (1 << 31) | (1922 << 20) | (31 << 15) | 31
    assert unpack_descriptor(word) == {"last": 1, "cost": 1922, "source": (31, 0), "target": (0, 31)}
    generator = random.Random(10)
    result = run(random_map(generator, 0.3), random_map(generator, 0.2), Window(0, 20, 5, 31))
    flags = [unpack_descriptor(word)["last"] for word in result.moves]
    assert flags == [0] * (len(flags) - 1) + [1]


def case_file_faults(folder, size):
    faults = []
    paths = sorted(glob.glob(os.path.join(folder, "*.mem")))
    names = {os.path.splitext(os.path.basename(path))[0] for path in paths}
    if names != {builder.__name__ for builder in make_cases.CASES}:
        faults.append(f"case files {sorted(names)}")
    bound = size * (size + 1) // 2
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        assert lines[-1] == "" and len(lines) == CASE_WORDS + 1, path
        assert all(len(line) == 8 and int(line, 16) >= 0 for line in lines[:-1]), path

        # Run the case at this size
        case = read_case(path)
        result = run(case["occupancy"], case["target_map"], case["window"], size=size)
        words = case_words(case["occupancy"], case["target_map"], case["window"], result)
        if words != [int(line, 16) for line in lines[:-1]]:
            faults.append(f"{os.path.basename(path)} differs from the model at N = {size}")
        if case["row_steps"] > bound:
            faults.append(f"{os.path.basename(path)} has {case['row_steps']} row steps, over {bound}")
        if os.path.basename(path) == "near_worst.mem" and case["row_steps"] != bound:
            faults.append(f"near_worst has {case['row_steps']} row steps, not {bound}")
    return faults


def test_case_files():
    folders = sorted(glob.glob(os.path.join(CASE_FOLDER, "size*")))
    assert folders == sorted(make_cases.case_folder(size) for size in make_cases.SIZES), f"case folders {folders}"
    for size in make_cases.SIZES:
        faults = case_file_faults(make_cases.case_folder(size), size)
        assert not faults, faults


def test_case_files_at_another_size():
    for size, other in zip(make_cases.SIZES, reversed(make_cases.SIZES)):
        faults = case_file_faults(make_cases.case_folder(size), other)
        assert any(fault.startswith("near_worst") for fault in faults), f"N = {size} cases pass at N = {other}"


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
