# Occupancy imager and assigner model

import argparse
import random
import sys
from dataclasses import dataclass, field

GRID = 32
SITES = GRID * GRID
LANES = 8
BANK_WORDS = 512
WORDS_PER_ROW = 8
PIXEL_MAX = 4095
COST_BITS = 11
INFINITE = None

# Row-step schedule in core cycles
STEP_EXTRA_CYCLES = 4
PHASE_END_BASE = 3
COMPACT_EMIT_ESTIMATE = 400

CASE_TAG = 0x0CA5E001
CASE_WORDS = 133


# Imager

@dataclass
class ImagerConfig:
    x0: int = 0
    y0: int = 0
    pitch_x: int = 16
    pitch_y: int = 8
    roi_w: int = 2
    roi_h: int = 2

    def effective_pitch(self):
        pitch_x = max(self.pitch_x, 4)
        pitch_y = max(self.pitch_y, self.roi_h)
        return pitch_x, pitch_y

    def region(self, row, col):
        pitch_x, pitch_y = self.effective_pitch()
        first_column = self.x0 + col * pitch_x
        first_line = self.y0 + row * pitch_y
        return first_column, first_line

    def frame_size(self):
        last_column, last_line = self.region(GRID - 1, GRID - 1)
        width = last_column + self.roi_w
        width += -width % 4
        return width, last_line + self.roi_h


@dataclass
class ImageResult:
    status: str
    sums: list = None
    occupancy: list = None


def check_config(config):
    assert 0 <= config.x0 < 4096 and 0 <= config.y0 < 4096
    assert 0 <= config.pitch_x < 64 and 0 <= config.pitch_y < 64
    assert 1 <= config.roi_w <= 4 and 1 <= config.roi_h <= 4


def image(frame, config, thresholds):
    check_config(config)
    assert len(thresholds) == SITES
    last_column, last_line = config.region(GRID - 1, GRID - 1)

    # Find a missing line or a short region line
    if len(frame) < last_line + config.roi_h:
        return ImageResult("short_frame")
    for row in range(GRID):
        first_column, first_line = config.region(row, 0)
        for line in range(first_line, first_line + config.roi_h):
            if len(frame[line]) < last_column + config.roi_w:
                return ImageResult("short_line")

    # Sum every region and compare
    sums = [0] * SITES
    occupancy = [0] * GRID
    for row in range(GRID):
        for col in range(GRID):
            first_column, first_line = config.region(row, col)
            total = 0
            for line in range(first_line, first_line + config.roi_h):
                pixels = frame[line]
                for x in range(first_column, first_column + config.roi_w):
                    total += pixels[x]
            site = row * GRID + col
            sums[site] = total
            if total >= thresholds[site]:
                occupancy[row] |= 1 << col
    return ImageResult("ok", sums, occupancy)


def frame_from_map(occupancy, config, lit=PIXEL_MAX, dark=0, background=0):
    width, height = config.frame_size()
    frame = [[background] * width for _ in range(height)]
    for row in range(GRID):
        for col in range(GRID):
            level = lit if map_bit(occupancy, row, col) else dark
            first_column, first_line = config.region(row, col)
            for line in range(first_line, first_line + config.roi_h):
                for x in range(first_column, first_column + config.roi_w):
                    frame[line][x] = level
    return frame


# Maps and window

def map_bit(site_map, row, col):
    return (site_map[row] >> col) & 1


def map_from_sites(sites):
    site_map = [0] * GRID
    for row, col in sites:
        site_map[row] |= 1 << col
    return site_map


def sites_of(site_map):
    return [(row, col) for row in range(GRID) for col in range(GRID) if map_bit(site_map, row, col)]


@dataclass
class Window:
    row_min: int = 0
    row_max: int = GRID - 1
    col_min: int = 0
    col_max: int = GRID - 1

    def contains(self, row, col):
        return self.row_min <= row <= self.row_max and self.col_min <= col <= self.col_max

    def register(self):
        return self.row_min | self.row_max << 8 | self.col_min << 16 | self.col_max << 24

    @classmethod
    def from_register(cls, value):
        return cls(value & 31, (value >> 8) & 31, (value >> 16) & 31, (value >> 24) & 31)


# Compaction

@dataclass
class Compaction:
    sources: list
    targets: list
    src_overflow: bool
    tgt_overflow: bool
    rows_are_sources: bool
    row_sites: list
    col_sites: list

    @property
    def n_src(self):
        return len(self.sources)

    @property
    def n_tgt(self):
        return len(self.targets)

    @property
    def nr(self):
        return len(self.row_sites)

    @property
    def nc(self):
        return len(self.col_sites)


def compact(occupancy, target_map, window, size=64):
    sources = []
    targets = []
    src_overflow = False
    tgt_overflow = False

    # Scan the grid in raster order
    for row in range(GRID):
        for col in range(GRID):
            loaded = map_bit(occupancy, row, col)
            wanted = map_bit(target_map, row, col)
            if loaded and not wanted and window.contains(row, col):
                if len(sources) < size:
                    sources.append((row, col))
                else:
                    src_overflow = True
            if wanted and not loaded:
                if len(targets) < size:
                    targets.append((row, col))
                else:
                    tgt_overflow = True

    # Pick rows and columns
    rows_are_sources = len(sources) <= len(targets)
    if rows_are_sources:
        row_sites, col_sites = sources, targets
    else:
        row_sites, col_sites = targets, sources
    return Compaction(sources, targets, src_overflow, tgt_overflow, rows_are_sources, row_sites, col_sites)


# Cost matrix and banks

def site_cost(first, second):
    return (first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2


def cost_matrix(row_sites, col_sites):
    return [[site_cost(row_site, col_site) for col_site in col_sites] for row_site in row_sites]


def bank_location(row, col):
    return col % LANES, WORDS_PER_ROW * row + col // LANES


def fill_banks(cost, size=64):
    assert size % LANES == 0 and size <= 64
    banks = [[0] * BANK_WORDS for _ in range(LANES)]
    for row, costs in enumerate(cost):
        for col, value in enumerate(costs):
            bank, word = bank_location(row, col)
            banks[bank][word] = value
    return banks


# Solver

@dataclass
class Bounds:
    row_potential: list = field(default_factory=lambda: [0, 0])
    col_potential: list = field(default_factory=lambda: [0, 0])
    candidate: list = field(default_factory=lambda: [0, 0])
    stored_distance: list = field(default_factory=lambda: [0, 0])
    phase_delta: list = field(default_factory=lambda: [0, 0])
    reduced_cost: list = field(default_factory=lambda: [0, 0])

    def see(self, name, value):
        span = getattr(self, name)
        if value < span[0]:
            span[0] = value
        if value > span[1]:
            span[1] = value

    def merge(self, other):
        for name in self.__dataclass_fields__:
            self.see(name, getattr(other, name)[0])
            self.see(name, getattr(other, name)[1])

    def lines(self):
        lines = []
        for name in self.__dataclass_fields__:
            low, high = getattr(self, name)
            bits = max(-low, high).bit_length()
            lines.append(f"{name:16s} {low:6d} .. {high:6d}, magnitude {bits} bits")
        return lines


@dataclass
class Solution:
    col_of_row: list
    row_potential: list
    col_potential: list
    phase_steps: list
    bounds: Bounds

    @property
    def row_steps(self):
        return sum(self.phase_steps)


ROOT = -1
UNASSIGNED = -1


class Solver:
    def __init__(self, banks, nr, nc, size=64, trace=None):
        assert 0 <= nr <= nc <= size and size % LANES == 0
        self.banks = banks
        self.nr = nr
        self.nc = nc
        self.size = size
        self.words_per_lane = size // LANES
        self.bounds = Bounds()
        self.trace = trace

        # Row table
        self.row_potential = [0] * size
        self.col_of_row = [UNASSIGNED] * size

        # Lane registers per column
        self.col_potential = [0] * size
        self.row_of_col = [UNASSIGNED] * size
        self.distance = [INFINITE] * size
        self.in_tree = [False] * size
        self.previous = [ROOT] * size
        self.tree_row_potential = [0] * size

    def masked(self, col):
        return col >= self.nc

    def row_step(self, row, row_potential, offset, via):
        # Scan all columns, eight lanes in parallel
        lane_best = []
        for bank in range(LANES):
            best = None
            for word in range(self.words_per_lane):
                col = LANES * word + bank
                if self.masked(col) or self.in_tree[col]:
                    continue
                cost = self.banks[bank][WORDS_PER_ROW * row + word]
                reduced = cost - row_potential - self.col_potential[col]
                candidate = offset + reduced
                self.bounds.see("reduced_cost", reduced)
                self.bounds.see("candidate", candidate)

                # Replace only on a strictly smaller distance
                if self.distance[col] is INFINITE or candidate < self.distance[col]:
                    self.distance[col] = candidate
                    self.previous[col] = via
                    self.bounds.see("stored_distance", candidate)

                # Keep the lane minimum, lowest word on ties
                key = (self.distance[col], word)
                if best is None or key < best:
                    best = key
            lane_best.append(None if best is None else (best[0], best[1], bank))

        # Merge the lane minima on {distance, word, bank}
        winner = min(key for key in lane_best if key is not None)
        distance, word, bank = winner
        return LANES * word + bank, distance

    def phase(self, new_row):
        for col in range(self.size):
            self.distance[col] = INFINITE
            self.in_tree[col] = False
        tree = []
        row = new_row
        row_potential = self.row_potential[new_row]
        offset = 0
        via = ROOT
        steps = 0

        # Grow the tree one row step at a time
        while True:
            col, offset = self.row_step(row, row_potential, offset, via)
            steps += 1
            if self.trace is not None:
                self.trace.append((new_row, steps, row, col, offset))
            self.in_tree[col] = True
            tree.append(col)
            self.bounds.see("phase_delta", offset)
            if self.row_of_col[col] == UNASSIGNED:
                break
            row = self.row_of_col[col]
            row_potential = self.row_potential[row]
            self.tree_row_potential[col] = row_potential
            via = col
        final = offset

        # Fix up the tree's columns and rows
        self.row_potential[new_row] += final
        self.bounds.see("row_potential", self.row_potential[new_row])
        for col in tree:
            lag = final - self.distance[col]
            self.col_potential[col] -= lag
            self.bounds.see("col_potential", self.col_potential[col])
            if self.row_of_col[col] != UNASSIGNED:
                self.row_potential[self.row_of_col[col]] = self.tree_row_potential[col] + lag
                self.bounds.see("row_potential", self.row_potential[self.row_of_col[col]])

        # Walk the augmenting path back to the new row
        col = tree[-1]
        while col != ROOT:
            before = self.previous[col]
            row = new_row if before == ROOT else self.row_of_col[before]
            self.row_of_col[col] = row
            self.col_of_row[row] = col
            col = before
        return steps

    def solve(self):
        phase_steps = [self.phase(row) for row in range(self.nr)]
        return Solution(self.col_of_row[:self.nr], self.row_potential[:self.nr],
                        self.col_potential[:self.nc], phase_steps, self.bounds)


def solve(cost, nc=None, size=64):
    nr = len(cost)
    if nc is None:
        nc = len(cost[0]) if cost else 0
    return Solver(fill_banks(cost, size), nr, nc, size).solve()


# Cycle estimate

# A row step reads N/8 words from each bank, and the next row's first read comes five
# cycles after the last one.
def row_step_cycles(size=64):
    return size // LANES + STEP_EXTRA_CYCLES


# Cost fill writes only the rows in use, and a phase of s row steps ends in at most
# 2s + 3 cycles: its launch, the root write, s - 1 fix-up grants with two cycles to drain
# them, and a walk of at most s columns. Compaction and emission are a flat estimate.
def solve_cycles(nr, phase_steps, size=64):
    fill = nr * size // LANES
    scans = row_step_cycles(size) * sum(phase_steps)
    phase_ends = sum(2 * steps + PHASE_END_BASE for steps in phase_steps)
    return fill + scans + phase_ends + COMPACT_EMIT_ESTIMATE


def worst_cycles(size=64):
    return solve_cycles(size, list(range(1, size + 1)), size)


# Move descriptors

def descriptor(last, cost, source, target):
    assert 0 <= cost < 1 << COST_BITS
    return (last << 31 | cost << 20 | source[0] << 15 | source[1] << 10 | target[0] << 5 | target[1])


def unpack_descriptor(word):
    return {"last": word >> 31, "cost": (word >> 20) & 0x7FF,
            "source": ((word >> 15) & 31, (word >> 10) & 31), "target": ((word >> 5) & 31, word & 31)}


def descriptors(compaction, col_of_row):
    words = []
    for row, col in enumerate(col_of_row):
        row_site = compaction.row_sites[row]
        col_site = compaction.col_sites[col]
        source, target = (row_site, col_site) if compaction.rows_are_sources else (col_site, row_site)
        last = int(row == len(col_of_row) - 1)
        words.append(descriptor(last, site_cost(source, target), source, target))
    return words


# Full run from the maps

@dataclass
class Run:
    compaction: Compaction
    solution: Solution
    moves: list
    cycles: int

    @property
    def total_cost(self):
        return sum(unpack_descriptor(word)["cost"] for word in self.moves)


def run(occupancy, target_map, window, size=64, trace=None):
    compaction = compact(occupancy, target_map, window, size)
    cost = cost_matrix(compaction.row_sites, compaction.col_sites)
    solver = Solver(fill_banks(cost, size), compaction.nr, compaction.nc, size, trace)
    solution = solver.solve()
    moves = descriptors(compaction, solution.col_of_row)
    cycles = solve_cycles(compaction.nr, solution.phase_steps, size)
    return Run(compaction, solution, moves, cycles)


# Solve case files

def case_words(occupancy, target_map, window, result):
    compaction = result.compaction
    counts = (compaction.n_src | compaction.n_tgt << 8 | compaction.nr << 16 | int(compaction.rows_are_sources) << 23
              | int(compaction.src_overflow) << 24 | int(compaction.tgt_overflow) << 25)
    words = [CASE_TAG, window.register(), counts]
    words += list(occupancy)
    words += list(target_map)
    words += [result.total_cost, result.solution.row_steps]
    words += result.moves + [0] * (64 - len(result.moves))
    assert len(words) == CASE_WORDS
    return words


def write_case(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")


def read_case(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    assert len(words) == CASE_WORDS and words[0] == CASE_TAG
    return {"window": Window.from_register(words[1]), "counts": words[2], "occupancy": words[3:35],
            "target_map": words[35:67], "total_cost": words[67], "row_steps": words[68], "moves": words[69:133]}


# Instances for the bound survey

def random_sites(generator, count, exclude=()):
    taken = set(exclude)
    free = [(row, col) for row in range(GRID) for col in range(GRID) if (row, col) not in taken]
    return generator.sample(free, count)


def rows_and_columns(generator):
    first_row = generator.randrange(GRID - 1)
    first_col = generator.randrange(GRID - 1)
    sources = [(row, col) for row in (first_row, first_row + 1) for col in range(GRID)]
    targets = [(row, col) for row in range(GRID) for col in (first_col, first_col + 1) if (row, col) not in sources]
    targets += random_sites(generator, 64 - len(targets), sources + targets)
    return sources, targets


def survey_instances(generator, count):
    kinds = ["random", "clustered", "far_apart", "diagonal", "rows_and_columns", "rectangular", "corner"]
    for index in range(count):
        kind = kinds[index % len(kinds)]
        if kind == "random":
            sources = random_sites(generator, 64)
            targets = random_sites(generator, 64, sources)
        elif kind == "clustered":
            first_row, first_col = generator.randrange(25), generator.randrange(25)
            sources = [(first_row + row, first_col + col) for row in range(8) for col in range(8)]
            targets = random_sites(generator, 64, sources)
        elif kind == "far_apart":
            sources = [(row, col) for row in range(2) for col in range(GRID)]
            targets = [(row, col) for row in range(GRID - 2, GRID) for col in range(GRID)]
        elif kind == "diagonal":
            sources = [(row, col) for row in range(GRID) for col in range(GRID) if row + col < 11][:64]
            targets = [(GRID - 1 - row, GRID - 1 - col) for row, col in sources]
        elif kind == "rows_and_columns":
            sources, targets = rows_and_columns(generator)
        elif kind == "rectangular":
            sources = random_sites(generator, generator.randint(1, 63))
            targets = random_sites(generator, 64, sources)
        else:
            sources = [(row, col) for row in range(24, GRID) for col in range(24, GRID)]
            targets = [(row, col) for row in range(8) for col in range(8)]
            generator.shuffle(targets)
            targets = targets[:generator.randint(40, 64)]
        if generator.random() < 0.5:
            sources, targets = targets, sources
        yield kind, sorted(sources), sorted(targets)


def survey(count, seed):
    generator = random.Random(seed)
    total = Bounds()
    worst_steps = 0
    for kind, sources, targets in survey_instances(generator, count):
        rows, cols = (sources, targets) if len(sources) <= len(targets) else (targets, sources)
        solution = solve(cost_matrix(rows, cols))
        total.merge(solution.bounds)
        worst_steps = max(worst_steps, solution.row_steps)
    return total, worst_steps


def show_case(path, trace):
    case = read_case(path)
    result = run(case["occupancy"], case["target_map"], case["window"], trace=trace)
    compaction = result.compaction
    print(f"n_src {compaction.n_src}, n_tgt {compaction.n_tgt}, pairs {compaction.nr}, "
          f"rows are {'sources' if compaction.rows_are_sources else 'targets'}")
    print(f"total cost {result.total_cost}, row steps {result.solution.row_steps}, cycles {result.cycles}")
    print("row steps per phase " + " ".join(str(steps) for steps in result.solution.phase_steps))
    for line in result.solution.bounds.lines():
        print("  " + line)
    for phase, step, row, col, distance in trace or []:
        print(f"  phase {phase:2d} step {step:2d} row {row:2d} -> column {col:2d} at {distance}")
    for word in result.moves:
        move = unpack_descriptor(word)
        ending = " last" if move["last"] else ""
        print(f"  {word:08x} cost {move['cost']:4d} {move['source']} -> {move['target']}{ending}")
    expected = [case["counts"]] + case["occupancy"] + case["target_map"]
    expected += [case["total_cost"], case["row_steps"]] + case["moves"]
    matches = case_words(case["occupancy"], case["target_map"], case["window"], result)[2:] == expected
    print("case file agrees with the model" if matches else "case file DIFFERS from the model")
    return 0 if matches else 1


# The potentials start at zero, row potentials only rise and column potentials only fall.
# While a phase runs, its final column is free with v = 0, so every added row keeps
# u <= a <= 1922 there, and a matched column has v = a - u >= -1922. The root row enters
# at u = 0 and leaves at u = final distance, so a phase never settles a column beyond
# 1922. A candidate adds a reduced cost a - u - v (0 to 3844) to a settled distance.
def analytic_lines():
    top = 2 * (GRID - 1) ** 2
    return [f"row potential 0 .. {top}", f"column potential -{top} .. 0", f"reduced cost 0 .. {2 * top}",
            f"settled distance 0 .. {top}", f"candidate and stored distance 0 .. {3 * top}"]


def main():
    parser = argparse.ArgumentParser(description="Solver bounds, or one solve case in detail")
    parser.add_argument("--count", type=int, default=700)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="case file to run and show")
    parser.add_argument("--trace", action="store_true", help="list every row step of the case")
    arguments = parser.parse_args()
    if arguments.case:
        return show_case(arguments.case, [] if arguments.trace else None)

    # Run the survey
    print(f"surveying {arguments.count} instances, seed {arguments.seed}")
    bounds, worst_steps = survey(arguments.count, arguments.seed)
    print("seen:")
    for line in bounds.lines():
        print("  " + line)
    print(f"most row steps seen {worst_steps} of the bound {64 * 65 // 2}")
    for size in (48, 56, 64):
        print(f"worst-case cycles at N = {size}: {worst_cycles(size)}, row step {row_step_cycles(size)} cycles")

    # Print the analytic bounds
    print("analytic:")
    for line in analytic_lines():
        print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
