# Assignment optimality check

import argparse
import glob
import itertools
import os
import random
import sys

from make_cases import SIZES, case_folder
from ora_model import GRID, compact, read_case, solve, survey_instances


def squared_distance(first, second):
    return (first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2


def costs_of(row_sites, col_sites):
    return [[squared_distance(row_site, col_site) for col_site in col_sites] for row_site in row_sites]


def total_of(cost, col_of_row):
    return sum(cost[row][col] for row, col in enumerate(col_of_row))


def assignment_faults(cost, col_of_row):
    nr = len(cost)
    nc = len(cost[0]) if cost else 0
    faults = []
    if len(col_of_row) != nr:
        faults.append(f"{len(col_of_row)} rows assigned of {nr}")
    if any(not 0 <= col < nc for col in col_of_row):
        faults.append("column out of range")
    if len(set(col_of_row)) != len(col_of_row):
        faults.append("column assigned twice")
    return faults


def brute_force(cost):
    nr = len(cost)
    nc = len(cost[0]) if cost else 0
    return min(sum(cost[row][col] for row, col in enumerate(cols)) for cols in itertools.permutations(range(nc), nr))


# For a rectangular problem (every row assigned, a column at most once) the dual has
# v_j <= 0 on the columns. Shifting every v_j by m and every u_i by -m keeps the
# objective, so a valid certificate is: feasible everywhere, tight on the assigned
# pairs, and every unassigned column at one common value m that no column exceeds.
# Then any other assignment pays at least as much, because the columns it uses in
# place of ours are unassigned ones at m, and ours carry at most m.
def certificate_faults(cost, col_of_row, row_potential, col_potential):
    faults = assignment_faults(cost, col_of_row)
    if faults:
        return faults
    nr = len(cost)
    nc = len(cost[0]) if cost else 0

    # Check feasibility and tightness
    for row in range(nr):
        for col in range(nc):
            slack = cost[row][col] - row_potential[row] - col_potential[col]
            if slack < 0:
                faults.append(f"infeasible at ({row}, {col}), slack {slack}")
            elif slack != 0 and col_of_row[row] == col:
                faults.append(f"assigned pair ({row}, {col}) not tight, slack {slack}")

    # Check the unassigned columns
    unassigned = sorted(set(range(nc)) - set(col_of_row))
    if unassigned:
        level = col_potential[unassigned[0]]
        if any(col_potential[col] != level for col in unassigned):
            faults.append("unassigned columns differ in potential")
        if any(value > level for value in col_potential[:nc]):
            faults.append("a column potential exceeds the unassigned columns'")

    # Check the dual objective
    dual = sum(row_potential[:nr]) + sum(col_potential[col] for col in col_of_row)
    if dual != total_of(cost, col_of_row):
        faults.append(f"dual objective {dual} differs from cost {total_of(cost, col_of_row)}")
    return faults


def random_instance(generator, nr, nc, spread=GRID):
    sites = generator.sample([(row, col) for row in range(spread) for col in range(spread)], nr + nc)
    return costs_of(sites[:nr], sites[nr:])


def small_instances(generator, count):
    for index in range(count):
        nr = generator.randint(1, 7)
        nc = generator.randint(nr, 7)
        spread = (4, 8, GRID)[index % 3]
        yield random_instance(generator, nr, nc, spread)


def large_instances(generator, count):
    for index in range(count):
        nr = 64 if index % 2 == 0 else generator.randint(1, 63)
        spread = (12, 16, GRID)[index % 3]
        yield random_instance(generator, nr, 64, spread)
    for kind, sources, targets in survey_instances(generator, count):
        rows, cols = (sources, targets) if len(sources) <= len(targets) else (targets, sources)
        yield costs_of(rows, cols)


def brute_force_faults(cost, col_of_row):
    faults = assignment_faults(cost, col_of_row)
    best = brute_force(cost)
    total = total_of(cost, col_of_row)
    if total != best:
        faults.append(f"cost {total}, brute force {best}")
    return faults


def check_small(cost):
    return brute_force_faults(cost, solve(cost).col_of_row)


def check_large(cost):
    solution = solve(cost)
    return certificate_faults(cost, solution.col_of_row, solution.row_potential, solution.col_potential)


def worse_swap(cost, col_of_row):
    nr = len(cost)
    for first in range(nr):
        for second in range(first + 1, nr):
            swapped = list(col_of_row)
            swapped[first], swapped[second] = swapped[second], swapped[first]
            if total_of(cost, swapped) > total_of(cost, col_of_row):
                return swapped
    return None


def self_test(generator):
    caught = 0
    missed = 0

    def expect(name, faults, should_fail):
        nonlocal caught, missed
        failed = bool(faults)
        outcome = "caught" if failed else "passed"
        print(f"  {name}: {outcome}" + (f" ({faults[0]})" if faults else ""))
        if failed == should_fail:
            caught += 1
        else:
            missed += 1

    # Start from instances that pass
    small = random_instance(generator, 6, 7)
    large = random_instance(generator, 64, 64)
    wide = random_instance(generator, 40, 64)
    expect("small instance as solved", check_small(small), False)
    expect("large instance as solved", check_large(large), False)
    expect("rectangular instance as solved", check_large(wide), False)

    # Swap two rows to a worse assignment
    solution = solve(small)
    swapped = worse_swap(small, solution.col_of_row)
    expect("brute force, worse swap", brute_force_faults(small, swapped), True)
    solution = solve(large)
    swapped = worse_swap(large, solution.col_of_row)
    expect("certificate, worse swap",
           certificate_faults(large, swapped, solution.row_potential, solution.col_potential), True)

    # Move one row to an unassigned column
    solution = solve(wide)
    moved = list(solution.col_of_row)
    moved[0] = min(set(range(64)) - set(moved))
    expect("certificate, row on an unassigned column",
           certificate_faults(wide, moved, solution.row_potential, solution.col_potential), True)

    # Raise one row potential
    solution = solve(large)
    raised = list(solution.row_potential)
    raised[5] += 1
    expect("certificate, raised row potential",
           certificate_faults(large, solution.col_of_row, raised, solution.col_potential), True)

    # Accept a worse column on a potential below the unassigned level
    cost = [[5, 1]]
    expect("certificate, low potential on an unassigned column",
           certificate_faults(cost, [0], [5], [0, -4]), True)

    print(f"self-test: {caught} as expected, {missed} not")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description="Optimality of the model's assignments")
    parser.add_argument("--small", type=int, default=300)
    parser.add_argument("--large", type=int, default=60)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    if arguments.self_test:
        print("self-test on perturbed assignments and potentials")
        return 0 if self_test(generator) else 1

    passed = 0
    failed = 0

    # Compare small solves with brute force
    print(f"brute force on {arguments.small} instances up to 7 x 7")
    for cost in small_instances(generator, arguments.small):
        faults = check_small(cost)
        if faults:
            failed += 1
            print(f"  fail {len(cost)} x {len(cost[0])}: {faults[0]}")
        else:
            passed += 1

    # Check large solves by their potentials
    print(f"dual certificate on {2 * arguments.large} instances with up to 64 columns")
    for cost in large_instances(generator, arguments.large):
        faults = check_large(cost)
        if faults:
            failed += 1
            print(f"  fail {len(cost)} x {len(cost[0])}: {faults[0]}")
        else:
            passed += 1

    # Check the solve cases of each size
    for size in SIZES:
        paths = sorted(glob.glob(os.path.join(case_folder(size), "*.mem")))
        print(f"dual certificate on {len(paths)} solve cases at N = {size}")
        for path in paths:
            case = read_case(path)
            compaction = compact(case["occupancy"], case["target_map"], case["window"], size=size)
            cost = costs_of(compaction.row_sites, compaction.col_sites)
            faults = check_large(cost) if cost else []
            total = total_of(cost, solve(cost).col_of_row) if cost else 0
            if total != case["total_cost"]:
                faults.append(f"case total {case['total_cost']}, solved {total}")
            if faults:
                failed += 1
                print(f"  fail {os.path.basename(path)}: {faults[0]}")
            else:
                passed += 1
        if not paths:
            failed += 1
            print(f"  fail: no solve cases found at N = {size}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
