#!/usr/bin/env python3
# Assignment engine unit test

import argparse
import os
import random
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ora_model  # noqa: E402

LANES = 8
GRID = 32
KIT_MEMORIES = ["RM_IHPSG13_1P_512x16_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
                "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
SOURCES = ["rtl/ora_sram_1p_512x16.sv", "rtl/ora_sram_1p_64x64.sv", "rtl/ora_cost_bank.sv",
           "rtl/ora_solver_lane.sv", "rtl/ora_solver.sv"]

STALLS = 1
RESET = 2

# A phase of s row steps ends within 2s + 3 cycles: s - 1 tree columns fixed one a
# cycle, a walk of at most s columns, and three cycles of grant and write pipeline
PHASE_END_CYCLES = 3


# Instances

def all_sites():
    return [(row, col) for row in range(GRID) for col in range(GRID)]


def random_pair(generator, nr, nc, spread=GRID):
    region = [(row, col) for row in range(spread) for col in range(spread)]
    sites = generator.sample(region, nr + nc)
    return sites[:nr], sites[nr:]


def block(first_row, first_col, rows, cols):
    return [(first_row + row, first_col + col) for row in range(rows) for col in range(cols)]


def tie_lattice(generator, size):
    # Sources and targets on one lattice, so many distances are equal
    step = generator.choice([1, 2, 3])
    side = generator.choice([8, 10, 12])
    lattice = [(row * step % GRID, col * step % GRID) for row in range(side) for col in range(side)]
    lattice = sorted(set(lattice))
    generator.shuffle(lattice)
    nr = generator.randint(1, min(size, len(lattice) // 2))
    nc = generator.randint(nr, min(size, len(lattice) - nr))
    return lattice[:nr], lattice[nr:nr + nc]


def instance(generator, kind, size):
    if kind == "square":
        return random_pair(generator, size, size)
    if kind == "rectangular":
        nr = generator.randint(1, size)
        nc = generator.randint(nr, size)
        return random_pair(generator, nr, nc)
    if kind == "dense":
        spread = generator.choice([12, 14, 16])
        return random_pair(generator, size, size, spread)
    if kind == "ties":
        return tie_lattice(generator, size)
    if kind == "shifted":
        # One block moved by one site: every row has equal choices
        side = size // 8
        rows = block(4, 4, 8, side)
        shift = generator.choice([(0, 1), (1, 0), (1, 1), (0, 2)])
        cols = [(row + shift[0], col + shift[1]) for row, col in rows]
        generator.shuffle(rows)
        generator.shuffle(cols)
        return rows, cols
    if kind == "far":
        # Far corners give long augmenting paths and large potentials
        side = size // 8
        rows = block(0, 0, side, 8)
        cols = block(GRID - side, GRID - 8, side, 8)
        if generator.random() < 0.5:
            rows, cols = cols, rows
        generator.shuffle(cols)
        return rows, cols
    if kind == "bands":
        half = size // 2
        rows = block(0, 0, 2, half)
        cols = block(GRID - 2, GRID - half, 2, half)
        return rows, cols
    if kind == "masked":
        nc = generator.randint(max(1, size - 14), size - 1)
        nr = generator.randint(1, nc)
        return random_pair(generator, nr, nc)
    if kind == "review":
        # Two equal assignments of cost 5 that only the tie rule separates
        return [(0, 1), (2, 1)], [(2, 1), (2, 2)]
    if kind == "single":
        nc = generator.randint(1, size)
        return random_pair(generator, 1, nc)
    if kind == "diagonal":
        # Mirrored corner triangles, a pattern with long augmenting paths
        rows = [(row, col) for row in range(GRID) for col in range(GRID) if row + col < 11][:size]
        cols = [(GRID - 1 - row, GRID - 1 - col) for row, col in rows]
        generator.shuffle(cols)
        return rows, cols
    if kind == "crossing":
        # Two full grid rows against two full grid columns
        first_row = generator.randrange(GRID - 1)
        first_col = generator.randrange(GRID - 1)
        rows = [(row, col) for row in (first_row, first_row + 1) for col in range(GRID)][:size]
        cols = [(row, col) for row in range(GRID) for col in (first_col, first_col + 1) if (row, col) not in rows]
        free = [site for site in all_sites() if site not in rows and site not in cols]
        cols = (cols + generator.sample(free, size))[:size]
        if generator.random() < 0.5:
            rows, cols = cols, rows
        return rows, cols
    if kind == "empty":
        return random_pair(generator, 0, generator.randint(0, size))
    raise ValueError(kind)


KINDS = ["square", "rectangular", "dense", "ties", "shifted", "far", "bands", "masked", "review", "single",
         "diagonal", "crossing", "ties", "rectangular", "empty"]


def site_word(site):
    return site[0] << 5 | site[1]


def case_record(generator, rows, cols, size, flags, reset_cycle):
    # Entries beyond the counts hold other sites, which the solve must ignore
    filler = [generator.choice(all_sites()) for _ in range(2 * size)]
    row_words = [site_word(site) for site in rows] + [site_word(site) for site in filler[len(rows):size]]
    col_words = [site_word(site) for site in cols] + [site_word(site) for site in filler[size + len(cols):]]
    header = flags << 16 | len(rows) << 8 | len(cols)
    return [header, reset_cycle] + row_words + col_words


# Build and run

PRINT_LOCK = threading.Lock()


def say(line):
    # Print whole lines, since the sizes run in threads
    with PRINT_LOCK:
        print(line, flush=True)


def kit_folder():
    folder = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    missing = [name for name in KIT_MEMORIES if not (folder / name).exists()]
    if missing:
        raise SystemExit(f"memory models missing in {folder}: {missing}")
    return folder


def clock_gate_sources(folder):
    gate = ROOT / "rtl/ora_clock_gate.sv"
    cell = ROOT / "tb/models/sg13g2_slgcp_1.v"
    if gate.exists() and cell.exists():
        return [gate, cell]

    # Stand-in gate for this bench only
    stand_in = folder / "ora_clock_gate.sv"
    stand_in.write_text(
        "// Clock gate stand-in for the unit testbench\n\n"
        "module ora_clock_gate (\n"
        "  input  logic clk,\n"
        "  input  logic enable,\n"
        "  input  logic scan_en,\n"
        "  output logic gclk\n"
        ");\n\n"
        "  logic enable_latched;\n\n"
        "  always_latch begin\n"
        "    if (!clk) begin\n"
        "      enable_latched = enable | scan_en;\n"
        "    end\n"
        "  end\n\n"
        "  assign gclk = clk & enable_latched;\n\n"
        "endmodule\n")
    return [stand_in]


def build(build_folder, size, threads, optimize):
    folder = build_folder / f"obj_{size}"
    gates = clock_gate_sources(build_folder)
    kit = kit_folder()
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-MAKEFLAGS", f"OPT_FAST={optimize}",
               "-MAKEFLAGS", f"OPT_GLOBAL={optimize}", "--top-module", "ora_solver_tb",
               f"-GASSIGN_SIZE={size}", "+define+FUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-Mdir", str(folder), "-o", "solver_bench"]
    command += [str(path) for path in gates]
    command += [str(ROOT / name) for name in SOURCES]
    command += [str(kit / name) for name in KIT_MEMORIES]
    command += [str(HERE / "ora_solver_tb.sv")]
    say(f"building the bench for size {size} ({', '.join(path.name for path in gates)})")
    result = subprocess.run(command, cwd=build_folder, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit(f"bench build failed for size {size}")
    return folder / "solver_bench"


def run_bench(binary, case_path, count, seed):
    command = [str(binary), f"+cases={case_path}", f"+count={count}", f"+verilator+seed+{seed}"]
    result = subprocess.run(command, cwd=case_path.parent, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def parse(output):
    cases = {}

    def entry(number):
        return cases.setdefault(number, {"phases": [], "errors": []})

    bench_errors = []
    finished = False
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "BENCH_ERROR":
            if len(fields) > 1 and fields[1].isdigit():
                entry(int(fields[1]))["errors"].append(" ".join(fields[2:]))
            else:
                bench_errors.append(line)
        elif tag == "PAIRS":
            entry(int(fields[1]))["pairs"] = [int(value) for value in fields[2:]]
        elif tag == "ROWPOT":
            entry(int(fields[1]))["row_potential"] = [int(value) for value in fields[2:]]
        elif tag == "COLPOT":
            entry(int(fields[1]))["col_magnitude"] = [int(value) for value in fields[2:]]
        elif tag == "PHASE":
            entry(int(fields[1]))["phases"].append((int(fields[2]), int(fields[3]), int(fields[4])))
        elif tag == "CYCLES":
            entry(int(fields[1]))["cycles"] = tuple(int(value) for value in fields[2:6])
        elif tag == "BENCH" and len(fields) > 1 and fields[1].startswith("finished"):
            finished = True
    if not finished:
        bench_errors.append("the bench did not finish")
    return cases, bench_errors


# Checks

def certificate_faults(cost, nc, col_of_row, row_potential, col_potential):
    # Feasible, tight on the pairs, unassigned columns at zero and none above
    faults = []
    nr = len(cost)
    if len(col_of_row) != nr or len(set(col_of_row)) != nr or any(not 0 <= col < nc for col in col_of_row):
        return ["not an assignment"]
    for row in range(nr):
        for col in range(nc):
            slack = cost[row][col] - row_potential[row] - col_potential[col]
            if slack < 0:
                faults.append(f"infeasible at ({row}, {col})")
            elif slack and col_of_row[row] == col:
                faults.append(f"pair ({row}, {col}) not tight")
    for col in set(range(nc)) - set(col_of_row):
        if col_potential[col] != 0:
            faults.append(f"unassigned column {col} at {col_potential[col]}")
    if any(value > 0 for value in col_potential):
        faults.append("column potential above zero")
    return faults[:3]


def check_case(record, result, size):
    rows, cols, flags = record
    nr, nc = len(rows), len(cols)
    faults = list(result.get("errors", []))
    if "pairs" not in result or "cycles" not in result:
        return faults + ["no result"], None

    # Compare with the model pair for pair
    cost = ora_model.cost_matrix(rows, cols)
    solution = ora_model.Solver(ora_model.fill_banks(cost, size), nr, nc, size).solve()
    if result["pairs"] != solution.col_of_row:
        faults.append(f"pairs differ from the model: {result['pairs'][:8]} against {solution.col_of_row[:8]}")
    if result.get("row_potential") != solution.row_potential:
        faults.append("row potentials differ from the model")
    # A solve without rows leaves the lanes untouched
    col_potential = [-value for value in result.get("col_magnitude", [])]
    if nr and col_potential != solution.col_potential:
        faults.append("column potentials differ from the model")

    # Check optimality on the engine's own potentials
    if nr and len(col_potential) == nc and len(result.get("row_potential", [])) == nr:
        faults += certificate_faults(cost, nc, result["pairs"], result["row_potential"], col_potential)

    # Check the schedule
    steps = [phase[1] for phase in result["phases"]]
    if steps != solution.phase_steps:
        faults.append(f"row steps per phase {steps[:8]} against the model's {solution.phase_steps[:8]}")
    total, shortest, longest, read_gaps = result["cycles"]
    step_cycles = size // LANES + 4
    if sum(steps) > len(steps) and (shortest != step_cycles or longest != step_cycles):
        faults.append(f"row step took {shortest} to {longest} cycles, not {step_cycles}")
    if read_gaps != sum(steps) - len(steps):
        faults.append(f"{read_gaps} read gaps checked of {sum(steps) - len(steps)} row steps")
    worst_end = 0
    worst_step_end = 0
    for phase, phase_steps, end_cycles in result["phases"]:
        allowed = 2 * phase_steps + PHASE_END_CYCLES
        worst_end = max(worst_end, end_cycles - 2 * (phase + 1))
        worst_step_end = max(worst_step_end, end_cycles - 2 * phase_steps)
        if end_cycles > allowed:
            faults.append(f"phase {phase} of {phase_steps} row steps ended in {end_cycles} cycles, over {allowed}")
    summary = {"cycles": total, "steps": sum(steps), "end_over_2k": worst_end, "end_over_2s": worst_step_end,
               "nr": nr, "nc": nc}
    return faults, summary


# Main

def main():
    parser = argparse.ArgumentParser(description="Random instances through the assignment engine against the model")
    parser.add_argument("--count", type=int, default=200, help="instances per size")
    parser.add_argument("--sizes", default="64,56,48")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--optimize", default="-O1", help="compiler optimization of the simulation model")
    parser.add_argument("--jobs", type=int, default=3, help="sizes built and run at once")
    parser.add_argument("--build", default=str(ROOT / "build" / "solver"), help="folder for the bench's outputs")
    arguments = parser.parse_args()
    build_folder = Path(arguments.build).resolve()
    build_folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)

    sizes = [int(value) for value in arguments.sizes.split(",")]

    # Write the instances of every size, in the order that the seed gives them
    size_records = {}
    case_paths = {}
    for size in sizes:
        records = []
        words = []
        for number in range(arguments.count):
            kind = KINDS[number % len(KINDS)]
            rows, cols = instance(generator, kind, size)
            flags = STALLS if number % 3 == 1 else 0
            reset_cycle = 0
            if number % 17 == 5:
                flags |= RESET
                reset_cycle = generator.randint(1, 3000)
            records.append((rows, cols, flags))
            words += case_record(generator, rows, cols, size, flags, reset_cycle)
        size_records[size] = records
        case_paths[size] = build_folder / f"cases_{size}.hex"
        case_paths[size].write_text("".join(f"{word:08x}\n" for word in words))

    # Build and run the sizes side by side
    def build_and_run(size):
        binary = build(build_folder, size, arguments.threads, arguments.optimize)
        say(f"running {arguments.count} instances of size {size}")
        return run_bench(binary, case_paths[size], arguments.count, arguments.seed)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = {size: pool.submit(build_and_run, size) for size in sizes}

    # Check every case
    passed = 0
    failed = 0
    worst_square = None
    for size in sizes:
        records = size_records[size]
        code, output = outcomes[size].result()
        (build_folder / f"bench_{size}.log").write_text(output)
        results, bench_errors = parse(output)
        if code != 0 or bench_errors:
            print(f"  bench exit {code}: {bench_errors[:3]}")
            failed += 1
        size_worst = 0
        size_end = 0
        size_step_end = 0
        for number, record in enumerate(records):
            faults, summary = check_case(record, results.get(number, {"errors": ["missing"]}), size)
            if faults:
                failed += 1
                print(f"  case {number} ({KINDS[number % len(KINDS)]}, {len(record[0])}x{len(record[1])}): {faults[0]}")
            else:
                passed += 1
                size_end = max(size_end, summary["end_over_2k"])
                size_step_end = max(size_step_end, summary["end_over_2s"])
                if summary["nr"] == size and summary["nc"] == size:
                    size_worst = max(size_worst, summary["cycles"])
                    if size == 64 and (worst_square is None or summary["cycles"] > worst_square[0]):
                        worst_square = (summary["cycles"], summary["steps"], number)
        print(f"  size {size}: worst full solve {size_worst} cycles, phase end at most 2k + {size_end} "
              f"and 2s + {size_step_end}", flush=True)

    if worst_square:
        print(f"worst 64x64 solve: {worst_square[0]} cycles, {worst_square[1]} row steps (case {worst_square[2]})")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
