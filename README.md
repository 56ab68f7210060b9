# Occupancy imager and rearrangement assigner

`ora_top` images a 32 x 32 trap grid of neutral atoms from camera pixels, decides which
sites hold an atom, and computes the moves that bring the loaded atoms onto a target
pattern at the least total squared distance. Pixels arrive as four 12-bit pixels a beat on
the camera clock, each site's region of interest is summed and compared with its
threshold, and a shortest-augmenting-path Hungarian solve assigns up to `ASSIGN_SIZE`
loaded sites to as many targets. Each pair leaves as a 32-bit move descriptor over a
valid/ready stream. The block is configured over a daisy-chained register ring. It is
one flat block in IHP SG13G2 with 14 SRAM macros. The 48-site design, about 40,000 logic
cells, comes as three databases with the same pins, outline and macro places: the
110 MHz base, which ships; a 115 MHz revision made from the routed base by timing ECO
rounds; and a 130 MHz grade, laid out again from the base's netlist, floorplan and pins
at its own period. The 64-site derivative, about 42,000 logic cells, is the same RTL at
`ASSIGN_SIZE` 64 in an outline of its own at 110 MHz, with the base's pins in the base's
order. Every database's rows hold the kit's decoupling cells in their free sites, and every
layout stage from the clock tree on repairs and checks hold in scan shift as well as in
function.

<img src="runs/layout.png" width="400" alt="Routed layout of ora_top"> <img src="runs/layout_n64.png" width="410" alt="Routed layout of the 64-site derivative">

Left, the routed layout of the base: the eight cost banks along the south edge, the pixel
buffer pair at the west edge, the site tables and the row table along the north edge,
and the move buffer at the east edge. Right, the 64-site derivative, 2.3% wider and
taller, with the same arrangement on its own core (release-1.4 build, `make final-picture`
and `make n64-picture`).

<img src="runs/layout_grade130.png" width="400" alt="Routed layout of the 130 MHz grade">

The routed layout of the 130 MHz grade, with the base's outline, macro places and pins
(release-1.4 build, `make grade-picture`).

## Release 1.4

Release 1.4 is commit 3d524ac. It mends two faults where the assertion of a reset
meets logic that keeps running, an RTL change after freeze (*Design review* S1 and S2). The registers that drive
the pins of the two site-table macros now take the core reset as a synchronous clear from
a copy of `rst_core_n` synchronized in `clk_core`, so those pins change only at clock
edges, a started access finishes, and THRESHOLD and SUM keep every word through a core
reset. DROP_COUNT takes the synchronized drop count through two more stages, so that a
camera reset shows only the old count or 0. Every database was laid out and signed off
again from the mended netlist. The constraints, floorplans, outlines, pins, macro places
and power grids are those of release 1.3; the pins keep their edges, layers and bands,
but the pin placer orders and places them within a band by the new netlist, so 131 of
the 152 signal pins moved against release 1.3 (tables in *ora_top integration notes*).
The grade's clock-tree stage can now drive a
read clock pin through a clock buffer of its own, which both pixel buffer read clocks
needed once the tree near them had changed.

Its figures come from two runs. `make signoff SIGNOFF_FLAGS=--record` at commit d77d778,
from an empty build folder, built and signed off the base, its ECO and the 115 MHz
revision, and the derivative, with figures recorded in `runs/signoff.csv`. Its grade
passed sign-off but failed the read clock rule, so `make signoff-grade
SIGNOFF_FLAGS=--record` at commit 3ad4333 emptied the grade's folder and laid out and
signed off the grade again from the same build's power grid, with the mended clock-tree
stage. That change is reached only by the grade, and a fresh clone
of 3ad4333 rebuilt the base's and the derivative's final DEFs with the same SHA-256
(c3e46cfda6cd and 56836b09bc4e). Commit 3d524ac adds one case to the bench's
`resets_alone` after those runs, for a surviving mutant (below); their sign-off runs did
not run it. The run record is *Release 1.4* in `runs/`.

| | 110 MHz base | 115 MHz revision | 130 MHz grade | 64-site derivative |
|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS (29 checks), own checks pass | SIGNOFF OPEN (29 checks passed, frozen open), own checks pass | SIGNOFF PASS (29 checks), own checks and read clock rule pass | SIGNOFF PASS (29 checks), own checks and floorplan check pass |
| Signed off | yes | no: open on the frozen check alone | yes | yes |
| Release bars, `signoff run --release` | not run on the release-1.4 layouts | not run | not run | not run |

The release bars were last run on the release-1.3 layouts, where the base, the grade and
the derivative passed with 30 checks each (run record *Release 1.3*). They were not run
on the release-1.4 layouts.

Releases 1.0 (commit f1b06a0), 1.1 (commit 6a25eca), 1.2 (commit 1a0da7b) and 1.3
(commit 5808fe5) stay buildable from their commits, each with the configurations,
pending row and run records of its own tree (run records *Release 1.0* to *Release
1.3*).

## Targets and results

Each figure is from the release-1.4 runs above (commit d77d778, the grade's at commit
3ad4333), unless the row names another run.

| Target | Specification | 110 MHz base | 115 MHz revision | 130 MHz grade | 64-site derivative |
|---|---|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 110 MHz, then 115 MHz; the grade 130 MHz; the derivative 110 MHz | +1.413 ns at 9.0909 ns | +1.018 ns at 8.6957 ns | +0.149 ns at 7.6923 ns | +1.365 ns at 9.0909 ns |
| Hold at the fast corner, 50 ps uncertainty, `func` and `shift` | slack at least 0 | +0.073 ns in both modes | +0.073 ns in both modes | +0.067 ns in both modes | +0.072 ns in both modes |
| Camera clock and ring clock | 85 MHz and 25 MHz | in the setup slack above | in the setup slack above | in the setup slack above | in the setup slack above |
| Scan shift, all clocks at 25 MHz | 40 ns | +15.840 ns setup slack | +15.840 ns setup slack | +15.939 ns setup slack | +15.664 ns setup slack |
| Port budgets (pixels 40%, moves 50%, sequencer and ring 45%) | as specified | met at every corner; port registers within 0.138 ns of the clock's mean arrival | met at every corner; 0.138 ns | met at every corner; 0.116 ns | met at every corner; 0.131 ns |
| What limits the core clock (`make timing-summary`, on sign-off's parasitics without OCV) | | the pixel buffer's SRAM read, +1.39 ns (zero near 7.70 ns); port budget +1.90 ns; other logic +2.01 ns; row-step loop +2.01 ns | SRAM read +1.00 ns; other logic +1.61 ns; row-step loop +1.62 ns; port budget +1.70 ns | the pixel buffer's SRAM read, +0.25 ns (zero near 7.44 ns); other logic +0.00 ns by this report against sign-off's +0.149 ns over all paths (not traced); row-step loop +0.50 ns; port budget +1.05 ns | the pixel buffer's SRAM read, +1.34 ns (zero near 7.75 ns); other logic +1.52 ns; row-step loop with its 64-way lookup +1.61 ns; port budget +1.74 ns |
| SRAM read clocks against the registers that capture their data, slow corner | the grade: 0.15 ns ahead at least, and no further than leaves the read paths 0.1 ns of hold at the fast corner | 13 of the 14 read ports up to 0.088 ns later, one 0.073 ns earlier | the base's | 0.215 to 0.452 ns earlier (all 14, the pixel buffer's two through their own buffers); upper bounds 1.64 to 2.12 ns at the fast corner | the base's rule |
| Clock skew of `clk_core`, slow corner: sign-off's clocks check; own check over all sinks; own check over registers | | 0.252 ns; 0.350 ns; 0.350 ns | the base's | 0.208 ns; 0.550 ns; 0.332 ns | 0.241 ns; 0.538 ns; 0.358 ns |
| Full N x N solve | at most 36,000 cycles | 13,605 cycles at N = 48 (bench run `worst_solve`), 123.7 us | 13,605 cycles, 118.3 us | 13,605 cycles, 104.7 us | 28,051 cycles at N = 64, a full 64 x 64 load (bench run `worst_solve`), 255.0 us; model bound 30,224 |
| Pixel intake with the camera at the core rate | at least 3.99 pixels a cycle | 3.9983 (bench run `ingest`) | 3.9983 | 3.9983 | 3.9983 |
| Power in the workload run, typical corner | | 31.53 mW | 32.42 mW | 35.73 mW | 39.07 mW |
| Static IR drop per rail | at most 3% | 0.065% (0.78 mV) | 0.066% (0.79 mV) | 0.087% (1.04 mV) | 0.118% (1.42 mV) |
| Outline and utilization | 1.4:1, 56% at the start; die at most 3,690,723 um2 (base), 3,864,370 um2 (derivative) | 2,273.2 x 1,623.58 um (1.4001:1), 3,690,722 um2; 55.8% at the floorplan, 59.2% final | the base's layout | the base's outline; 59.2% final | 2,326.00 x 1,661.38 um (1.4000:1), 3,864,370 um2; 56.0% at the floorplan, 59.6% final |
| Logic cells | about 40,000 at `ASSIGN_SIZE` 48 (the estimate of 31,000 was corrected after the first synthesis: 39,150); about 44,000 at 64 | 39,233; 54,021 placed cells | the same | the same netlist; 54,261 placed cells | 42,424 (first synthesis at 64: 43,406); 58,630 placed cells |
| Routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | Metal2 to Metal5 routes, Metal1 vias only; 0 TopMetal2 shapes | the base's layout | Metal2 to Metal5 routes, Metal1 vias only; 0 TopMetal2 shapes | Metal2 to Metal5 routes, Metal1 vias only; 0 TopMetal2 shapes |
| DRC and LVS | clean | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean |
| Decoupling cells in the rows' free sites (route stage's fill report) | in the free sites, where the kit's rules allow | 89,609, 1,081,861 um2, 94.31% of the free sites | the base's, all in place | 89,461, 1,079,405 um2, 94.09% | 92,922, 1,118,643 um2, 93.82% |
| Line and branch coverage | at least 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% (at 64) |
| Mutants caught, all and control logic | at least 85% and 70% | 29 of 30 and 19 of 20 (the control survivor is equivalent at N = 48; the other is taken up after the build, below) | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 (at 64) |
| Instances touched by the ECO | at most 4% | | 0 of 54,035 | | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, frozen open | SIGNOFF PASS | SIGNOFF PASS |

Which clock skew is which: sign-off's clocks check reports one skew figure per layout
(`clock_skew_ns`, 0.252 ns for the base); the project's own clock check measures the
spread of the rising-edge arrivals over every sink of each clock at each corner, and
gives it twice, over all sinks with the 14 macro clock pins included and over the
registers alone. In the base the macros sit inside the registers' spread, so both own
figures read 0.350 ns. In the grade the read clocks are hung ahead of their registers on
purpose, so its spread over all sinks is wider than over its registers, and in the
derivative the earliest macro clock pin lies 0.18 ns ahead of the earliest register. The own check's
tables at every corner and for every clock are in the run records. Clock-pin slew is
sign-off's figure (`clock_slew_ps`) and its electrical check judges every pin against its
limit; the project does not measure it again.

## What is closed and what is open

Closed:
- The 110 MHz base is signed off: SIGNOFF PASS from its whole run in the release-1.4
  build, in the `func` and `shift` modes at the slow, typical and fast corners, and the
  project's own checks passed on its database (scan shift through all ten chains, a
  four-state reset simulation of the final netlist, utilization over the core, clock skew
  and insertion delay at each corner, TopMetal2 spacing).
- The 130 MHz grade is signed off: SIGNOFF PASS from its whole run in the release-1.4
  grade build, with the locked limits and a goal of 7.6923 ns on the core period, and the own
  checks passed on its database. Every SRAM read port's clock pin arrives at least
  0.15 ns ahead of the registers that capture its data at the slow corner and no further
  ahead than leaves its read paths the 0.1 ns hold margin at the fast corner, which
  `make signoff` checks (`flow/macro_clocks.tcl`); both pixel buffer read clocks reach
  their lead through clock buffers of their own. Its plan, clock-tree runs, first
  sign-off and route repair are in the run records *Plan of the 130 MHz grade* and *The
  130 MHz grade*, and the read clocks' buffers in *Release 1.4*.
- The 64-site derivative is signed off: SIGNOFF PASS from its whole run in the
  release-1.4 build, with its locked limits (the base's at 110 MHz with a ceiling of
  88,000 cells, and its die-area goal), and the own checks and the floorplan check passed
  on its database. The bench at 64 measured a full 64 x 64 solve of 28,051 cycles. Its
  pins match the base's in name, edge, order, layer and size, which `make handoff`
  checks (run record *The 64-site derivative*).
- Resets and the site tables: a core reset that falls between clock edges, while the
  imager completes a site in every cycle or while a ring THRESHOLD write waits in the
  table, moves no pin of either site-table macro away from a clock edge, and every
  THRESHOLD and SUM word keeps its contents; a camera reset shows only the old
  DROP_COUNT or 0. The front-end unit bench's tests `table_resets` and `drop_resets`
  failed on the RTL before the mend and pass on it now, and the bench's `resets_alone`
  reads back every word after such resets (*Design review* S1 and S2, run record
  *Release 1.4*).
- The release bars passed on the release-1.3 layouts of the base, the grade and the
  derivative (run record *Release 1.3*); their worst paths and limits by path class are
  in *Worst paths of each database*, and `make path-detail` times one named path in
  full.
- Decoupling cells: every database's free sites hold the kit's `sg13g2_decap_8` and
  `sg13g2_decap_4` (93.8% to 94.3% of the free sites, about 1.08 to 1.12 mm2), placed
  before the detailed route; fill cells take only the gaps too narrow for one. Placed
  over routed Metal1 they break rules M1.b and M1.a, which a trial showed with 16,911
  markers; placed before the route, none (run record *Decoupling cells in the rows*).
  Every database routes from Metal2 up, chosen for the base from the router's first
  pass and the congestion map with the cells in. The ECO round fills its rows the same
  way before its detailed route.
- Hold in scan shift: from the clock tree on, each layout stage and each ECO round
  repairs and checks hold at the fast corner in `func` and `shift` against its margin
  and stops when either is short; the check fails on a planted shortened scan link
  (`make hold-check-selftest`, also in `make ci`). The shift-only paths, the reset ports'
  removal checks, were the block's worst hold; sign-off's worst hold is now the same in
  both modes in every database (run record *Hold in scan shift*).
- The ECO stage has been exercised on a change: the trial round at 7.0 ns on the
  release-1.3 base closed all 17 ends within its reach with 1,266 instances touched,
  rerouted 2,302 nets with no router marker or antenna fault, left 88,128 of the base's
  89,904 decoupling cells in place, passed sign-off's DRC on all 862 rules with no
  marker, and its budget check failed on a budget below that count (run records *Release 1.3* and *Trial of the ECO stage at 7.0 ns*).
- The equivalence proof is exact: the reference has no undefined read since the lanes'
  arrays were completed (an RTL change after freeze, *Design review* L1), and the job
  requires agreement for every value of an x. It fails on a netlist with one gate changed.
- RTL freeze was declared at commit 501f226. Three changes followed: that of finding L1;
  `ora_top`'s `ASSIGN_SIZE` default taken from the macro `ORA_ASSIGN_SIZE` (48 when
  undefined) for the derivative (*Design review* D2), which left the 48-site netlist
  unchanged by hash; and the reset mends of release 1.4 (S1 and S2), which add 34
  registers.
- The outline is fixed and locked: a 2,273.2 x 1,623.58 um die with a 2,203.2 x
  1,553.58 um core inset 35 um on every side, 411 rows of 4,590 sites. The derivative's
  outline was fixed before its first route: a 2,326.00 x 1,661.38 um die, 421 rows of
  4,700 sites; its die-area goal is now in its locked limits.
- The hand-off views of all four databases build with `make handoff`, which checks that
  each comes from the layout that its sign-off judged, that the 115 MHz revision and the
  grade have the base's pins in the same places, and that the derivative has them in the
  same order on the same edges.

Open:
- The 115 MHz revision is not signed off. Its whole run passed 29 checks, including
  setup at 8.6957 ns (+1.018 ns), hold in both modes, power and drop at that period, DRC
  and LVS, and the own checks passed on its database. The verdict is SIGNOFF OPEN on one
  row: the frozen check stops with "frozen.start is the final layout itself"
  (`signoff/pending`, a fault of the command, which refuses a final layout equal to its
  start; unchanged with signoff 1.6d in the release-1.4 build). The mended base meets
  115 MHz with 1.02 ns to spare, so the ECO round touched no instance and rerouted no
  net, and the revision's final DEF is byte for byte the base's. No instance is touched
  to give the check a difference to judge; the round's own record, which compares the
  databases cell by cell, stands in (run record *Timing ECO to 115 MHz*).
- `make signoff` took 3 h 8 min in the release-1.4 build, against 2 h 17 min in release
  1.3: with decoupling cells in the rows, three sign-offs side by side ran the build
  machine's 47 GB out of memory, so it runs two parts side by side.
- For the grade, `make timing-summary` gives other logic +0.001 ns, under sign-off's
  worst setup slack of +0.149 ns over all paths, though it times without OCV and should
  read no lower; the difference was not traced (run record *Release 1.4*). The release
  bars were not run on the release-1.4 layouts.
- Sign-off's static IR figure moves between layouts by more than their currents do, with
  the grid unchanged: from release 1.3 to 1.4 the base's fell from 0.096% to 0.065% and
  the derivative's rose from 0.061% to 0.118%. This is read as a change of the
  analysis's mesh of the rails with the decoupling cells' supply fingers, and was not
  traced further; every figure is far under the 3% limit (run records *Release 1.3* and
  *Release 1.4*).
- The twelve bench runs took 41 s together in the base's sign-off of the release-1.4
  build and 62 s in the derivative's, each with other runs on the machine, over the
  40 s under which the sign-off command asks them to stay; it notes "over 40 s makes
  gatesim and mutants slow" and passes the bench. The core resets of `resets_alone`
  with their read-back of both site tables added about 2 s at 48 (run record *Release
  1.4*). The bench has not been made shorter.
- The draw of mutants over all modules in the release-1.4 build had one survivor that
  is not equivalent: `u_solver.emit_sampled` never reset. The core resets added to
  `resets_alone` cleared the stale pair that used to catch it before the run that
  checked the descriptors. After the build, `resets_alone` runs the emission case again
  right after its core reset in scan mode; with the mutant applied it fails
  (descriptors 70 to 72 wrong, the moves cost 63 against an optimum of 32), and the
  bench passes at 48 and 64. The sign-off runs of this build did not run that bench;
  continuous integration's mutant check did, on the same draw, and caught 30 of 30 at
  48 and at 64, with only the equivalent control survivor left.
- The reference of the equivalence proof still holds 24 constant x: each is the default
  of a parallel multiplexer that the reference writes for a register that no branch of
  an if or case chain assigns, and a hold multiplexer always overrides it. The proof
  covers every value of them, but they were not removed, since that would mean
  rewriting the state machines (*Design review* L1).
- The static IR figure feeds the grid at every block supply pin on TopMetal1, since the
  chip's bump or pad positions are not known here. Metal density is left to the chip.

The block is flat, so there is no hierarchy to time flat.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off
command's lock, design, bench, mutant and coverage checks, the four unit benches, the
layout flow through global placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), an equivalence proof of
that netlist against the RTL and the same proof failing on a netlist with one gate
changed, the sign-off command's early check on the placed design, and the own floorplan
and scan check with its planted faults, and the layout stages' hold check of both modes
on its planted fault (the base laid out through the clock tree, one scan link's hold
shortened). It then takes the 64-site derivative through the sign-off command's bench,
mutant and coverage checks at 64, its flow through global placement, the equivalence
proof of that netlist, the early check and the floorplan check. It ends with a count of
passed and failed steps: 15 passed in 17 minutes 51 s on a fresh clone of commit
c7377a5 with the machine otherwise idle (14 minutes 32 s on commit df13cd8 before the
release-1.4 tests).

Other targets:
- `make gds` runs synthesis, floorplan, power grid, placement, scan stitching, clock tree,
  routing and the GDS. Each stage saves a database and a DEF under `build/flow/`.
- `make signoff` rebuilds everything from a clean tree to GDS and signs off every
  delivered database: after the base's layout, two parts run side by side, the base's
  whole sign-off and own checks followed by the timing ECO rounds and the 115 MHz
  revision's sign-off and own checks on cores 0 to 6, and on cores 7 to 14 the 130 MHz
  grade's layout, whole sign-off, own checks and macro clock report, followed by the
  64-site derivative's layout, whole sign-off, own checks and floorplan check (logs in
  `build/signoff_logs/`). `make signoff-base`, `make signoff-eco`,
  `make signoff-grade` and `make signoff-n64` run each part alone.
- `make grade` lays out the 130 MHz grade in `build/grade130/` from the base's power-grid
  database, `make grade-place` and `make grade-clock-tree` stop at placement and after
  the tree, and `make grade-plan` times the base's layout at the grade's period by path
  class (run record *Plan of the 130 MHz grade*).
- `make n64` lays out the 64-site derivative in `build/n64/` from its own design file
  (`design-n64.json`), and `make n64-place`, `make n64-clock-tree` and
  `make n64-check-floorplan` stop earlier.
- `make handoff` writes the views of the four databases into `build/handoff/base/`,
  `build/handoff/eco115/`, `build/handoff/grade130/` and `build/handoff/n64/`: GDS, LEF
  abstract, Liberty at three corners, netlist, SPEF, SDC of both modes, the pin order and
  the site-table map.
- `make eco` runs the ECO rounds alone, and `make eco-trial` the trial round at 7.0 ns
  with its budget check (*ora_top timing ECO*).
- `make timing-summary` lists each database's worst paths and its core clock's limit by
  path class, and `make hold-summary` the worst hold at the fast corner in both modes by
  layout step. `make path-detail PATH_PAIRS="START_INSTANCE END_PIN;..."` times named
  paths in full on a routed layout (`PATH_LAYOUT`, `PATH_SPEF`, `PATH_PERIOD`) at the
  slow corner on sign-off's parasitics, to compare a path across two layouts.
- `make hold-check-selftest` plants a shortened scan link on the clock tree stage's
  database and passes only if the stages' hold check stops on it in `shift`;
  `make checks-selftest` runs it with the own checks' planted faults.
- `make decap-trial DECAP_TRIAL_START=...` places decoupling cells after the detailed
  route of a database routed with fill cells alone, and `make congestion-fill` maps the
  global routes of the clock tree stage's database without and with them (run record
  *Decoupling cells in the rows*). `make final-picture` draws the base's routed layout.
- `make bench` runs the twelve bench runs in Verilator, `make unit-benches` the unit
  benches, and `make checks` the own checks.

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
| `tests/` | solve cases of each assignment size, unit benches and the own checks' bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout stages, hand-off views and their settings |
| `eco/` | the timing ECO stage |
| `grade/` | the 130 MHz grade's build rules |
| `n64/` | the 64-site derivative's build rules |
| `checks/` | the project's own checks of the final layout |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | tool-specific scripts and notes |
| `doc/` | specification, interface, integration notes, ECO guide and design review |
| `runs/` | the run table and the records of runs that decided something |
