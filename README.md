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
taller, with the same arrangement on its own core (release-1.6 build, `make final-picture`
and `make n64-picture`).

<img src="runs/layout_grade130.png" width="400" alt="Routed layout of the 130 MHz grade">

The routed layout of the 130 MHz grade, with the base's outline, macro places and pins
(release-1.6 build, `make grade-picture`).

## Release 1.6

Release 1.6 is the layout of commit 1743666. It mends a fault in the ring crossing, an
RTL change after freeze (*Design review* S4). The ring node's write flag for the core had
no reset and loaded at every head that the node accepted, so a write packet arriving while
`rst_ring_n` was low could set it under a read that the core was about to take. When the
core's copy of the ring reset resolved one edge late, the core then wrote the read
packet's flits 2 and 3 into the THRESHOLD word or configuration register that the read
addressed. The node now notes the command at the head in a register that the ring reset
clears and loads the write flag with the packet's last flit, at the edge that flips the
request toggle, so no register that the core takes loads in reset or while the core may
still take the request. A new unit bench, `ring` (commit 0338161, which changes nothing
that the layout or sign-off reads), models a synchronizer that resolves one edge late:
its six runs at that edge order fail on the RTL before the mend and all 14 runs pass
after it. Every database was laid out and signed off again from the mended netlist, with
the constraints, floorplans, outlines, macro places, power grids and flow scripts of
release 1.5.

Its figures come from one run: `make signoff SIGNOFF_FLAGS=--record` at commit 1743666,
from an empty build folder, built and signed off the base, its ECO round and the 115 MHz
revision, the grade and the derivative in 3 h 29 min. The run record is *Release 1.6* in
`runs/`.

| | 110 MHz base | 115 MHz revision | 130 MHz grade | 64-site derivative |
|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS (29 checks), own checks pass | SIGNOFF OPEN (29 checks passed, frozen open), own checks pass | SIGNOFF PASS (29 checks), own checks and read clock rule pass | SIGNOFF PASS (29 checks), own checks and floorplan check pass |
| Signed off | yes | no: open on the frozen check alone | yes | yes |
| Release bars, `signoff run --release` | not run on the release-1.6 layouts | not run | not run | not run |

The release bars were last run on the release-1.3 layouts, where the base, the grade and
the derivative passed with 30 checks each (run record *Release 1.3*). They were not run
on the release-1.4, 1.5 or 1.6 layouts.

Releases 1.0 (commit f1b06a0), 1.1 (commit 6a25eca), 1.2 (commit 1a0da7b), 1.3
(commit 5808fe5), 1.4 (commit 3d524ac) and 1.5 (commit 0955bad) stay buildable from
their commits, each with the configurations, pending row and run records of its own tree
(run records *Release 1.0* to *Release 1.5*).

## Targets and results

Each figure is from the release-1.6 run above (commit 1743666), unless the row names
another run.

| Target | Specification | 110 MHz base | 115 MHz revision | 130 MHz grade | 64-site derivative |
|---|---|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 110 MHz, then 115 MHz; the grade 130 MHz; the derivative 110 MHz | +1.387 ns at 9.0909 ns | +0.992 ns at 8.6957 ns | +0.394 ns at 7.6923 ns | +1.434 ns at 9.0909 ns |
| Hold at the fast corner, 50 ps uncertainty, `func` and `shift` | slack at least 0 | +0.083 ns in both modes | +0.083 ns in both modes | +0.068 ns in both modes | +0.077 ns in both modes |
| Camera clock and ring clock | 85 MHz and 25 MHz | in the setup slack above | in the setup slack above | in the setup slack above | in the setup slack above |
| Scan shift, all clocks at 25 MHz | 40 ns | +15.645 ns setup slack | +15.645 ns setup slack | +16.677 ns setup slack | +15.344 ns setup slack |
| Port budgets (pixels 40%, moves 50%, sequencer and ring 45%) | as specified | met at every corner; port registers within 0.126 ns of the clock's mean arrival | met at every corner; 0.126 ns | met at every corner; 0.131 ns | met at every corner; 0.148 ns |
| What limits the core clock (`make timing-summary`, on sign-off's parasitics without OCV) | | other logic, +1.35 ns (zero near 7.74 ns); the pixel buffer's SRAM read +1.37 ns (zero near 7.72 ns); row-step loop +1.56 ns; port budget +1.59 ns | other logic +0.95 ns; SRAM read +0.98 ns; row-step loop +1.16 ns; port budget +1.39 ns | other logic, +0.30 ns (zero near 7.39 ns); the pixel buffer's SRAM read +0.38 ns (zero near 7.31 ns); row-step loop +0.65 ns; port budget +0.87 ns | the pixel buffer's SRAM read, +1.41 ns (zero near 7.68 ns); other logic +1.63 ns; port budget +1.75 ns; row-step loop with its 64-way lookup +1.96 ns |
| SRAM read clocks against the registers that capture their data, slow corner | the grade: 0.15 ns ahead at least, and no further than leaves the read paths 0.1 ns of hold at the fast corner | from 0.089 ns later to 0.031 ns earlier (`make grade-plan`) | the base's | 0.289 to 0.478 ns earlier (all 14); upper bounds 1.63 to 2.14 ns at the fast corner | the base's rule |
| Clock skew of `clk_core`, slow corner: sign-off's clocks check; own check over all sinks; own check over registers | | 0.244 ns; 0.430 ns; 0.430 ns | the base's | 0.254 ns; 0.581 ns; 0.351 ns | 0.279 ns; 0.542 ns; 0.542 ns |
| Full N x N solve | at most 36,000 cycles | 13,605 cycles at N = 48 (bench run `worst_solve`), 123.7 us | 13,605 cycles, 118.3 us | 13,605 cycles, 104.7 us | 28,051 cycles at N = 64, a full 64 x 64 load (bench run `worst_solve`), 255.0 us; model bound 30,224 |
| Pixel intake with the camera at the core rate | at least 3.99 pixels a cycle | 3.9983 (bench run `ingest`) | 3.9983 | 3.9983 | 3.9983 |
| Power in the workload run, typical corner | | 31.73 mW | 32.63 mW | 35.45 mW | 39.57 mW |
| Static IR drop per rail | at most 3% | 0.076% (0.91 mV) | 0.079% (0.95 mV) | 0.067% (0.80 mV) | 0.064% (0.77 mV) |
| Outline and utilization | 1.4:1, 56% at the start; die at most 3,690,723 um2 (base), 3,864,370 um2 (derivative) | 2,273.2 x 1,623.58 um (1.4001:1), 3,690,722 um2; 55.9% at the floorplan, 59.1% final | the base's layout | the base's outline; 58.9% final | 2,326.00 x 1,661.38 um (1.4000:1), 3,864,370 um2; 56.0% at the floorplan, 59.5% final |
| Logic cells | about 40,000 at `ASSIGN_SIZE` 48 (the estimate of 31,000 was corrected after the first synthesis: 39,150); about 44,000 at 64 | 39,311; 54,302 placed cells | the same | the same netlist; 53,599 placed cells | 42,505 (first synthesis at 64: 43,406); 59,253 placed cells |
| Routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | Metal2 to Metal5 routes, Metal1 vias only; 0 TopMetal2 shapes | the base's layout | Metal2 to Metal5 routes, Metal1 vias only; 0 TopMetal2 shapes | Metal2 to Metal5 routes, Metal1 vias only; 0 TopMetal2 shapes |
| DRC and LVS | clean | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean |
| Decoupling cells in the rows' free sites (route stage's fill report) | in the free sites, where the kit's rules allow | 89,600, 1,082,640 um2, 94.14% of the free sites | the base's, all in place | 90,388, 1,090,884 um2, 94.25% | 93,022, 1,119,592 um2, 93.77% |
| Line and branch coverage | at least 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% (at 64) |
| Mutants caught, all and control logic | at least 85% and 70% | 30 of 30 and 19 of 20 (the control survivor is equivalent at N = 48) | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 (at 64) |
| Instances touched by the ECO | at most 4% | | 0 of 54,316 | | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, frozen open | SIGNOFF PASS | SIGNOFF PASS |

Which clock skew is which: sign-off's clocks check reports one skew figure per layout
(`clock_skew_ns`, 0.244 ns for the base); the project's own clock check measures the
spread of the rising-edge arrivals over every sink of each clock at each corner, and
gives it twice, over all sinks with the 14 macro clock pins included and over the
registers alone. In the base and the derivative the macros sit inside the registers'
spread, so both own figures read 0.430 ns and 0.542 ns. In the grade the read clocks are
hung ahead of their registers on purpose, so its spread over all sinks is wider than over
its registers. The own check's
tables at every corner and for every clock are in the run records. Clock-pin slew is
sign-off's figure (`clock_slew_ps`) and its electrical check judges every pin against its
limit; the project does not measure it again.

## What is closed and what is open

Closed:
- The 110 MHz base is signed off: SIGNOFF PASS from its whole run in the release-1.6
  build, in the `func` and `shift` modes at the slow, typical and fast corners, and the
  project's own checks passed on its database (scan shift through all ten chains, a
  four-state reset simulation of the final netlist, utilization over the core, clock skew
  and insertion delay at each corner, TopMetal2 spacing).
- The 130 MHz grade is signed off: SIGNOFF PASS from its whole run in the release-1.6
  build, with the locked limits and a goal of 7.6923 ns on the core period, and the own
  checks passed on its database. Every SRAM read port's clock pin arrives at least
  0.15 ns ahead of the registers that capture its data at the slow corner and no further
  ahead than leaves its read paths the 0.1 ns hold margin at the fast corner, which
  `make signoff` checks (`flow/macro_clocks.tcl`). Its plan, clock-tree runs, first
  sign-off and route repair are in the run records *Plan of the 130 MHz grade* and *The
  130 MHz grade*, and the read clocks' buffers in *Release 1.4* and *Release 1.5*.
- The 64-site derivative is signed off: SIGNOFF PASS from its whole run in the
  release-1.6 build, with its locked limits (the base's at 110 MHz with a ceiling of
  88,000 cells, and its die-area goal), and the own checks and the floorplan check passed
  on its database. The bench at 64 measured a full 64 x 64 solve of 28,051 cycles. Its
  pins match the base's in name, edge, order, layer and size, which `make handoff`
  checks (run record *The 64-site derivative*).
- Resets and the site tables: a core reset asserted at any time moves no pin of either
  site-table macro away from a clock edge, and every register that can reach those pins
  clears after the same `clk_core` edge, so THRESHOLD and SUM keep every word and a
  started access finishes; a camera reset shows only the old DROP_COUNT or 0. The unit
  bench `skew`, in which the reset reaches each register and each register's input
  before or after the edge at random, failed in 6 of its 33 runs on the RTL before the
  release-1.5 mend and passes all of them now; the front-end unit bench's tests
  `table_resets` and `drop_resets` failed on the RTL before the release-1.4 mend; and the
  bench's `resets_alone` reads back every word after such resets (*Design review* S1 to
  S3, run records *Release 1.4* and *Release 1.5*).
- Ring resets and waiting accesses: no register that the core takes from the ring node
  loads while the node is in reset or while the core may still take the request, so a
  ring reset abandons a waiting read without changing a word or register. The unit bench
  `ring`, with a synchronizer model that resolves one edge late, failed in the 6 of its
  14 runs that drop the reset just before a write head while a THRESHOLD or WINDOW read
  waits, on the RTL before the release-1.6 mend, and passes all 14 now (*Design review*
  S4, run record *Release 1.6*).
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
- RTL freeze was declared at commit 501f226. Five changes followed: that of finding L1;
  `ora_top`'s `ASSIGN_SIZE` default taken from the macro `ORA_ASSIGN_SIZE` (48 when
  undefined) for the derivative (*Design review* D2), which left the 48-site netlist
  unchanged by hash; the reset mends of release 1.4 (S1 and S2), which add 34
  registers; that of release 1.5 (S3), which feeds four resets from another copy of
  `rst_core_n` and adds no register; and that of release 1.6 (S4), which adds one
  register to the ring node.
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
  setup at 8.6957 ns (+0.992 ns), hold in both modes, power and drop at that period, DRC
  and LVS, and the own checks passed on its database. The verdict is SIGNOFF OPEN on one
  row: the frozen check stops with "frozen.start is the final layout itself"
  (`signoff/pending`, a fault of the command, which refuses a final layout equal to its
  start; unchanged with signoff 1.6d in the release-1.6 build). The base meets 115 MHz
  with 0.99 ns to spare, so the ECO round touched no instance and rerouted no
  net, and the revision's final DEF is byte for byte the base's. No instance is touched
  to give the check a difference to judge; the round's own record, which compares the
  databases cell by cell, stands in (run record *Timing ECO to 115 MHz*).
- `make signoff` takes about 3 to 3.5 hours (3 h 29 min in the release-1.6 build, 3 h
  8 min in release 1.4, against 2 h 17 min in release 1.3): with decoupling cells in the
  rows, three sign-offs side by side ran the build machine's 47 GB out of memory, so it
  runs two parts side by side.
- `make timing-summary` reads under sign-off's worst setup slack in every database of
  the release-1.6 build, by 0.022 ns in the derivative, 0.039 ns in the base and the
  115 MHz revision and 0.094 ns in the grade (other logic +0.300 ns against +0.394 ns),
  though it times without OCV and should read no lower; the difference was not traced
  (run records *Release 1.5* and *Release 1.6*). The release bars were not run on the
  release-1.4, 1.5 or 1.6 layouts.
- Sign-off's static IR figure moves between layouts by more than their currents do, with
  the grid unchanged: from release 1.3 to 1.4 the base's fell from 0.096% to 0.065% and
  the derivative's rose from 0.061% to 0.118%; in release 1.6 the grade's fell from
  0.107% to 0.067% and the derivative's from 0.091% to 0.064%. This is read as a change
  of the analysis's mesh of the rails with the decoupling cells' supply fingers, and was
  not traced further; every figure is far under the 3% limit (run records *Release 1.3*
  to *Release 1.6*).
- The twelve bench runs took 48 to 50 s together in the sign-off of the base, the
  115 MHz revision and the grade in the release-1.6 build and 71 s in the derivative's,
  each with other runs on the machine, over the 40 s under which the sign-off command
  asks them to stay; it notes "over 40 s makes gatesim and mutants slow" and passes the
  bench. The core resets of `resets_alone` with their read-back of both site tables added
  about 2 s at 48 (run record *Release 1.4*). The bench has not been made shorter.
- The unit bench `skew` finds the fault of S3 by chance: before the mend 6 of its 33
  runs failed, and its model can also clear a register whose input could not yet have
  seen the clear, which can only add failures (none on the mended RTL). Its limits are
  listed in run record *Release 1.5*. It adds about 3 minutes to `make ci`.
- The unit bench `ring` aims at one crossing and one edge order: its model resolves late
  by exactly one edge within a fixed 60 ps window, the reset synchronizers stay as the
  RTL has them, and no random phases are swept (run record *Release 1.6*).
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
command's lock, design, bench, mutant and coverage checks, the six unit benches, the
layout flow through global placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), an equivalence proof of
that netlist against the RTL and the same proof failing on a netlist with one gate
changed, the sign-off command's early check on the placed design, and the own floorplan
and scan check with its planted faults, and the layout stages' hold check of both modes
on its planted fault (the base laid out through the clock tree, one scan link's hold
shortened). It then takes the 64-site derivative through the sign-off command's bench,
mutant and coverage checks at 64, its flow through global placement, the equivalence
proof of that netlist, the early check and the floorplan check. It ends with a count of
passed and failed steps: 15 passed in 19 minutes 42 s on a fresh clone of commit
b8700d1 with the machine otherwise idle (29 minutes 36 s on commit 351bc6b, the same
code, beside two sign-off runs). The later commits change the README alone.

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
