# Occupancy imager and rearrangement assigner

`ora_top` images a 32 x 32 trap grid of neutral atoms from camera pixels, decides which
sites hold an atom, and computes the moves that bring the loaded atoms onto a target
pattern at the least total squared distance. Pixels arrive as four 12-bit pixels a beat on
the camera clock, each site's region of interest is summed and compared with its
threshold, and a shortest-augmenting-path Hungarian solve assigns up to 48 loaded sites to
48 targets. Each pair leaves as a 32-bit move descriptor over a valid/ready stream. The
block is configured over a daisy-chained register ring. It is one flat block in IHP SG13G2
with 14 SRAM macros and about 40,000 logic cells, signed off at 110 MHz.

<img src="runs/layout.png" width="480" alt="Routed layout of ora_top">

The routed layout: the eight cost banks along the south edge, the pixel buffer pair at the
west edge, the site tables and the row table along the north edge, and the move buffer at
the east edge.

## Targets and results

Figures come from the whole sign-off run recorded in `runs/signoff.csv` at commit
fb8f6ae, with the layout, bench and checks of that commit, unless a row names
another source.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 110 MHz (9.0909 ns) | +1.463 ns slack | met |
| Hold, fast corner, 50 ps uncertainty | slack at least 0 | +0.073 ns slack | met |
| Camera clock and ring clock | 85 MHz and 25 MHz | in the setup slack above | met |
| Scan shift, all clocks at 25 MHz | 40 ns | +15.571 ns setup slack | met |
| Port budgets (pixels 40%, moves 50%, sequencer and ring 45%) | as specified | sign-off's sdc check | met |
| Core clock after the timing ECO | 115 MHz (8.6957 ns) | +1.068 ns setup and +0.073 ns hold in the ECO's sign-off; the round touched no instance | open (see below) |
| Solve of a full N x N assignment | at most 36,000 cycles | 13,605 cycles (bench run worst_solve, 1,176 row steps) | met |
| Pixel intake with the camera at the core rate | at least 3.99 pixels a cycle | 3.9983 (bench run ingest) | met |
| Static IR drop per rail | at most 3% | 0.064% | met |
| Outline | 1.4:1 rectangle, 56% starting utilization | 2,273.2 x 1,623.58 um (1.4001:1), 55.8% by the floorplan check | met |
| Logic cells | about 31,000 planned | 39,820 at `ASSIGN_SIZE` 48 | open |
| Routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | as specified, 0 TopMetal2 shapes | met |
| DRC and LVS | clean | 0 DRC markers, LVS clean | met |
| Line and branch coverage | 90% | 100% and 99.1% | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | met |

## What is closed and what is open

Closed:
- The 110 MHz base passes sign-off in the `func` and `shift` modes at the slow, typical
  and fast corners, with every check of the command and the project's own checks
  (scan shift through all ten chains, a four-state reset simulation of the final netlist,
  utilization over the core, clock skew and insertion delay at each corner, TopMetal2
  spacing).
- RTL freeze is declared at commit 501f226, the last change to `rtl/`. After freeze an RTL
  change needs a reason from a report, a review or a failing test, written in its commit.
- The outline is fixed: a 2,273.2 x 1,623.58 um die (sign-off's `die_area_um2`
  3,690,722) with a 2,203.2 x 1,553.58 um core inset 35 um on every side, 411 rows of
  4,590 sites.

Open:
- The 115 MHz timing ECO is not signed off. The base meets 115 MHz with about 1 ns to
  spare, so the one ECO round touched no instance. Its whole sign-off passed 27 checks;
  power and IR failed on a workload run at the 110 MHz period and passed when run again
  alone at 8.6957 ns; the frozen check cannot judge a round whose database equals its
  start and stands in `signoff/pending` as a fault of the command, with the round's own
  cell-by-cell record standing in (`runs/eco115.rst`).
- The logic cell count is above the planned 31,000 at every allowed assignment size
  (39,150 at 48, 42,363 at 56 and 43,406 at 64 in the first synthesis), so `ASSIGN_SIZE`
  is 48, the size nearest the plan. The solver's per-column registers and lane
  multiplexers and the two 1,024-bit maps with two row-read ports each are most of the
  difference. It stands in `signoff/pending`.
- The static IR figure feeds the grid at every block supply pin on TopMetal1, since the
  chip's bump or pad positions are not known here.

The block is flat, so there is no hierarchy to time flat.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off
command's lock, design, bench, mutant and coverage checks, the layout flow through
global placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), an equivalence proof of that netlist
against the RTL, the sign-off command's early check on the placed design, and the own
floorplan and scan check with its planted faults. It ends with a count of passed and
failed steps.

Other targets:
- `make gds` runs synthesis, floorplan, power grid, placement, scan stitching, clock tree,
  routing and the GDS. Each stage saves a database and a DEF under `build/flow/`.
- `make signoff` rebuilds everything from a clean tree to GDS, runs the whole sign-off and
  the own checks, then the timing ECO and its sign-off.
- `make handoff` writes the GDS, LEF abstract, Liberty views, netlist, SPEF and SDC into
  `build/handoff/`.
- `make bench` runs the twelve bench runs in Verilator, and `make checks` the own checks.

The project needs the sign-off command `signoff` as installed on the build machine, the
synthesis, layout, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD, Verilator, KLayout with its Python module, Yosys, Python 3 and the IHP SG13G2
kit under `$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, optimality check and case generator |
| `tests/` | solve cases, unit benches and the own checks' bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout stages and their settings |
| `eco/` | the timing ECO stage |
| `checks/` | the project's own checks of the final layout |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | tool-specific scripts and notes |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of runs that decided something |
