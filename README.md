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
taller, with the same arrangement on its own core (release-1.5 builds, `make final-picture`
and `make n64-picture`).

<img src="runs/layout_grade130.png" width="400" alt="Routed layout of the 130 MHz grade">

The routed layout of the 130 MHz grade, with the base's outline, macro places and pins
(release-1.5 grade build, `make grade-picture`).

## Release 1.5

Release 1.5 is commit 0955bad. It mends a fault in how the assertion of the core
reset reaches the logic behind the site tables, an RTL change after freeze (*Design
review* S3). Release 1.4 cleared the registers at the pins of the THRESHOLD and SUM
macros in step with `clk_core`, but the registers that feed them were still cleared at
once, so the first edge after `rst_core_n` fell could form a sum of 0 with a valid
strobe, or a table access from the bits of two accesses, and the next edge wrote it into
the SRAM. The imager, the register block, the read side of the pixel buffer and the
core's copies of the camera and ring resets now take the core reset from the same
two-stage copy as the tables' access registers, so everything that can reach a
site-table pin clears after one clock edge and THRESHOLD and SUM keep every word through
a core reset asserted at any time. A new unit bench, `skew`, models the reset reaching
each register before or after the edge at random; 6 of its 33 runs fail on the RTL before
the mend and all pass after it. Every database was laid out and signed off again from the
mended netlist, with the constraints, floorplans, outlines, pins, macro places and power
grids of release 1.4. Two flow stages changed on the way: the grade's clock-tree stage
looks up to 450 um away for the tap of a read clock that takes a clock buffer of its own,
which the row table's read clock needed, and the detail-place stage puts back a port
buffer that the setup repair took out, which the derivative's `rst_core_n` needed.

Its figures come from three runs. `make signoff SIGNOFF_FLAGS=--record` at commit
db27021, from an empty build folder, built and signed off the base, its ECO round and the
115 MHz revision; in the same build the grade's clock-tree stage stopped and the
derivative failed sign-off's electrical check. After commits c479742 and 0955bad, `make
signoff-grade SIGNOFF_FLAGS=--record` and `make signoff-n64 SIGNOFF_FLAGS=--record` at
commit 0955bad, each in a checkout and build folder of its own, cleared the grade's and
the derivative's stages and laid out and signed them off again, on a synthesis,
floorplan and power grid that the same checkout had built earlier (the netlist has the
same SHA-256, 161d14234e89, in all three builds). The base's detail-place stage gives the same DEF with and
without the port-buffer change (SHA-256 0f0c76e15089), and the grade's change is reached
only by the grade. The run record is *Release 1.5* in `runs/`.

| | 110 MHz base | 115 MHz revision | 130 MHz grade | 64-site derivative |
|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS (29 checks), own checks pass | SIGNOFF OPEN (29 checks passed, frozen open), own checks pass | SIGNOFF PASS (29 checks), own checks and read clock rule pass | SIGNOFF PASS (29 checks), own checks and floorplan check pass |
| Signed off | yes | no: open on the frozen check alone | yes | yes |
| Release bars, `signoff run --release` | not run on the release-1.5 layouts | not run | not run | not run |

The release bars were last run on the release-1.3 layouts, where the base, the grade and
the derivative passed with 30 checks each (run record *Release 1.3*). They were not run
on the release-1.4 or release-1.5 layouts.

Releases 1.0 (commit f1b06a0), 1.1 (commit 6a25eca), 1.2 (commit 1a0da7b), 1.3
(commit 5808fe5) and 1.4 (commit 3d524ac) stay buildable from their commits, each with
the configurations, pending row and run records of its own tree (run records *Release
1.0* to *Release 1.4*).

## Targets and results

Each figure is from the release-1.5 runs above (commit db27021 for the base and the
115 MHz revision, commit 0955bad for the grade and the derivative), unless the row names
another run.

| Target | Specification | 110 MHz base | 115 MHz revision | 130 MHz grade | 64-site derivative |
|---|---|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 110 MHz, then 115 MHz; the grade 130 MHz; the derivative 110 MHz | +1.429 ns at 9.0909 ns | +1.034 ns at 8.6957 ns | +0.276 ns at 7.6923 ns | +1.382 ns at 9.0909 ns |
| Hold at the fast corner, 50 ps uncertainty, `func` and `shift` | slack at least 0 | +0.081 ns in both modes | +0.081 ns in both modes | +0.076 ns in both modes | +0.087 ns in both modes |
| Camera clock and ring clock | 85 MHz and 25 MHz | in the setup slack above | in the setup slack above | in the setup slack above | in the setup slack above |
| Scan shift, all clocks at 25 MHz | 40 ns | +15.735 ns setup slack | +15.735 ns setup slack | +16.473 ns setup slack | +15.694 ns setup slack |
| Port budgets (pixels 40%, moves 50%, sequencer and ring 45%) | as specified | met at every corner; port registers within 0.144 ns of the clock's mean arrival | met at every corner; 0.144 ns | met at every corner; 0.227 ns | met at every corner; 0.116 ns |
| What limits the core clock (`make timing-summary`, on sign-off's parasitics without OCV) | | the pixel buffer's SRAM read, +1.40 ns (zero near 7.69 ns); other logic +1.76 ns; row-step loop +1.93 ns; port budget +2.06 ns | SRAM read +1.01 ns; other logic +1.37 ns; row-step loop +1.54 ns; port budget +1.86 ns | the pixel buffer's SRAM read, +0.25 ns (zero near 7.44 ns); row-step loop +0.61 ns; other logic +0.80 ns; port budget +1.25 ns | the pixel buffer's SRAM read, +1.36 ns (zero near 7.74 ns); other logic +1.60 ns; row-step loop with its 64-way lookup +1.62 ns; port budget +1.82 ns |
| SRAM read clocks against the registers that capture their data, slow corner | the grade: 0.15 ns ahead at least, and no further than leaves the read paths 0.1 ns of hold at the fast corner | all 14 read ports 0.014 to 0.111 ns later | the base's | 0.223 to 0.426 ns earlier (all 14, the row table's through its own buffer); upper bounds 1.62 to 2.16 ns at the fast corner | the base's rule |
| Clock skew of `clk_core`, slow corner: sign-off's clocks check; own check over all sinks; own check over registers | | 0.247 ns; 0.290 ns; 0.290 ns | the base's | 0.334 ns; 0.636 ns; 0.414 ns | 0.222 ns; 0.351 ns; 0.351 ns |
| Full N x N solve | at most 36,000 cycles | 13,605 cycles at N = 48 (bench run `worst_solve`), 123.7 us | 13,605 cycles, 118.3 us | 13,605 cycles, 104.7 us | 28,051 cycles at N = 64, a full 64 x 64 load (bench run `worst_solve`), 255.0 us; model bound 30,224 |
| Pixel intake with the camera at the core rate | at least 3.99 pixels a cycle | 3.9983 (bench run `ingest`) | 3.9983 | 3.9983 | 3.9983 |
| Power in the workload run, typical corner | | 31.47 mW | 32.36 mW | 35.55 mW | 38.86 mW |
| Static IR drop per rail | at most 3% | 0.072% (0.86 mV) | 0.075% (0.90 mV) | 0.107% (1.28 mV) | 0.091% (1.09 mV) |
| Outline and utilization | 1.4:1, 56% at the start; die at most 3,690,723 um2 (base), 3,864,370 um2 (derivative) | 2,273.2 x 1,623.58 um (1.4001:1), 3,690,722 um2; 55.8% at the floorplan, 59.3% final | the base's layout | the base's outline; 59.2% final | 2,326.00 x 1,661.38 um (1.4000:1), 3,864,370 um2; 56.0% at the floorplan, 59.5% final |
| Logic cells | about 40,000 at `ASSIGN_SIZE` 48 (the estimate of 31,000 was corrected after the first synthesis: 39,150); about 44,000 at 64 | 39,125; 53,952 placed cells | the same | the same netlist; 54,612 placed cells | 42,543 (first synthesis at 64: 43,406); 58,437 placed cells |
| Routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | Metal2 to Metal5 routes, Metal1 vias only; 0 TopMetal2 shapes | the base's layout | Metal2 to Metal5 routes, Metal1 vias only; 0 TopMetal2 shapes | Metal2 to Metal5 routes, Metal1 vias only; 0 TopMetal2 shapes |
| DRC and LVS | clean | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean |
| Decoupling cells in the rows' free sites (route stage's fill report) | in the free sites, where the kit's rules allow | 89,276, 1,078,552 um2, 94.14% of the free sites | the base's, all in place | 89,486, 1,078,536 um2, 93.99% | 92,958, 1,119,911 um2, 93.84% |
| Line and branch coverage | at least 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% (at 64) |
| Mutants caught, all and control logic | at least 85% and 70% | 30 of 30 and 19 of 20 (the control survivor is equivalent at N = 48) | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 (at 64) |
| Instances touched by the ECO | at most 4% | | 0 of 53,966 | | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, frozen open | SIGNOFF PASS | SIGNOFF PASS |

Which clock skew is which: sign-off's clocks check reports one skew figure per layout
(`clock_skew_ns`, 0.247 ns for the base); the project's own clock check measures the
spread of the rising-edge arrivals over every sink of each clock at each corner, and
gives it twice, over all sinks with the 14 macro clock pins included and over the
registers alone. In the base and the derivative the macros sit inside the registers'
spread, so both own figures read 0.290 ns and 0.351 ns. In the grade the read clocks are
hung ahead of their registers on purpose, so its spread over all sinks is wider than over
its registers. The own check's
tables at every corner and for every clock are in the run records. Clock-pin slew is
sign-off's figure (`clock_slew_ps`) and its electrical check judges every pin against its
limit; the project does not measure it again.

## What is closed and what is open

Closed:
- The 110 MHz base is signed off: SIGNOFF PASS from its whole run in the release-1.5
  build, in the `func` and `shift` modes at the slow, typical and fast corners, and the
  project's own checks passed on its database (scan shift through all ten chains, a
  four-state reset simulation of the final netlist, utilization over the core, clock skew
  and insertion delay at each corner, TopMetal2 spacing).
- The 130 MHz grade is signed off: SIGNOFF PASS from its whole run in the release-1.5
  grade build, with the locked limits and a goal of 7.6923 ns on the core period, and the own
  checks passed on its database. Every SRAM read port's clock pin arrives at least
  0.15 ns ahead of the registers that capture its data at the slow corner and no further
  ahead than leaves its read paths the 0.1 ns hold margin at the fast corner, which
  `make signoff` checks (`flow/macro_clocks.tcl`); the row table's read clock reaches
  its lead through a clock buffer of its own. Its plan, clock-tree runs, first
  sign-off and route repair are in the run records *Plan of the 130 MHz grade* and *The
  130 MHz grade*, and the read clocks' buffers in *Release 1.4* and *Release 1.5*.
- The 64-site derivative is signed off: SIGNOFF PASS from its whole run in the
  release-1.5 derivative build, with its locked limits (the base's at 110 MHz with a ceiling of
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
  last mend and passes all of them now; the front-end unit bench's tests `table_resets`
  and `drop_resets` failed on the RTL before the release-1.4 mend; and the bench's
  `resets_alone` reads back every word after such resets (*Design review* S1 to S3, run
  records *Release 1.4* and *Release 1.5*).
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
  unchanged by hash; the reset mends of release 1.4 (S1 and S2), which add 34
  registers; and that of release 1.5 (S3), which feeds four resets from another copy of
  `rst_core_n` and adds no register.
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
  setup at 8.6957 ns (+1.034 ns), hold in both modes, power and drop at that period, DRC
  and LVS, and the own checks passed on its database. The verdict is SIGNOFF OPEN on one
  row: the frozen check stops with "frozen.start is the final layout itself"
  (`signoff/pending`, a fault of the command, which refuses a final layout equal to its
  start; unchanged with signoff 1.6d in the release-1.5 build). The base meets 115 MHz
  with 1.0 ns to spare, so the ECO round touched no instance and rerouted no
  net, and the revision's final DEF is byte for byte the base's. No instance is touched
  to give the check a difference to judge; the round's own record, which compares the
  databases cell by cell, stands in (run record *Timing ECO to 115 MHz*).
- `make signoff` takes about 3 hours (3 h 8 min in the release-1.4 build, against
  2 h 17 min in release 1.3): with decoupling cells in the rows, three sign-offs side by
  side ran the build machine's 47 GB out of memory, so it runs two parts side by side.
  In the release-1.5 build it ended after 2 h 51 min with the grade stopped and the
  derivative failed, and both were then laid out and signed off in builds of their own.
- `make timing-summary` reads 0.025 to 0.027 ns under sign-off's worst setup slack in
  every database of the release-1.5 builds (the SRAM read class: base +1.403 ns against
  +1.429 ns, grade +0.251 ns against +0.276 ns), though it times without OCV and should
  read no lower; the difference was not traced (run record *Release 1.5*). The release
  bars were not run on the release-1.4 or release-1.5 layouts.
- Sign-off's static IR figure moves between layouts by more than their currents do, with
  the grid unchanged: from release 1.3 to 1.4 the base's fell from 0.096% to 0.065% and
  the derivative's rose from 0.061% to 0.118%, and in release 1.5 they read 0.072% and
  0.091%. This is read as a change of the
  analysis's mesh of the rails with the decoupling cells' supply fingers, and was not
  traced further; every figure is far under the 3% limit (run records *Release 1.3* to
  *Release 1.5*).
- The twelve bench runs took 45 s together in the base's and the grade's sign-off of
  the release-1.5 builds and 64 s in the derivative's, each with other runs on the
  machine, over the 40 s under which the sign-off command asks them to stay; it notes
  "over 40 s makes gatesim and mutants slow" and passes the bench. The core resets of `resets_alone` with their
  read-back of both site tables added about 2 s at 48 (run record *Release 1.4*). The
  bench has not been made shorter.
- The unit bench `skew` finds the fault of S3 by chance: before the mend 6 of its 33
  runs failed, and its model can also clear a register whose input could not yet have
  seen the clear, which can only add failures (none on the mended RTL). Its limits are
  listed in run record *Release 1.5*. It adds about 3 minutes to `make ci`.
- Found by reading the RTL and not mended: a ring reset can turn a THRESHOLD read that
  waits for the core into a write. If the ring reset clears the ring node's access state
  before a `clk_ring` edge at which a write packet for this node arrives, the node
  latches that packet's write flag over the waiting read's; if the core takes
  the request at its first edge after the fall and its copy of the ring reset resolves
  one edge late, the core hands the access to the table as a write of the last write's
  data. It needs that edge order and a late synchronizer at once. No test covers it: the
  unit bench `skew` models the core reset only.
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
command's lock, design, bench, mutant and coverage checks, the five unit benches, the
layout flow through global placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), an equivalence proof of
that netlist against the RTL and the same proof failing on a netlist with one gate
changed, the sign-off command's early check on the placed design, and the own floorplan
and scan check with its planted faults, and the layout stages' hold check of both modes
on its planted fault (the base laid out through the clock tree, one scan link's hold
shortened). It then takes the 64-site derivative through the sign-off command's bench,
mutant and coverage checks at 64, its flow through global placement, the equivalence
proof of that netlist, the early check and the floorplan check. It ends with a count of
passed and failed steps: 15 passed in 21 minutes 12 s on a fresh clone of commit
a01c63e with the machine otherwise idle (17 minutes 51 s on commit c7377a5, before the
unit bench `skew`; 25 minutes 51 s on commit 0955bad beside a sign-off run). The later
commits change documents and one comment of a flow script.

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
