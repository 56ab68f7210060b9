Release 1.3
===========

Release 1.3 is commit 5808fe5. It fills the free sites of every database's rows with the
kit's decoupling cells before the detailed route (run record *Decoupling cells in the
rows*; *Design review*, E1), has the timing ECO round fill the same way (H1), and has
every layout stage from the clock tree on, and every ECO round, repair and check hold in
both ``func`` and ``shift`` at the fast corner (run record *Hold in scan shift*; H2). All
databases now route from Metal2 up. The RTL, the netlists, the floorplans, the macro
places, the pins and the power grids are those of release 1.2.

The release build ran from a clean checkout of that commit with an empty build folder,
on the build machine's 15 cores, with these steps in order:

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - Wall time
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS=--record``: flow of the base to GDS
     - 1 min 2 s
     - Routed, 0 router markers; final DEF SHA-256 7ae66747e31e
   * - then on cores 0 to 6: whole sign-off of the base (4 jobs) and its own checks
     - 57 min and about 3 min
     - SIGNOFF PASS, 29 checks; own checks pass
   * - ECO round at 8.6957 ns with its equivalence proof, then the whole sign-off of the
       115 MHz revision and its own checks
     - about 1 h 5 min
     - Timing met (setup WNS +0.949 ns, TNS 0, hold +0.081 ns on the round's extraction),
       0 instances touched, 0 nets
       rerouted, all 89,904 decoupling cells in place, proof passed; final DEF equal to
       the base's; SIGNOFF OPEN, 29 checks passed, frozen open; own checks pass
   * - beside them on cores 7 to 14: layout of the grade, route repair and GDS, whole
       sign-off, own checks and macro clock report
     - about 1 h 2 min
     - Route repair found no error; final DEF SHA-256 5189233ad789; SIGNOFF PASS, 29
       checks; own checks pass; every read clock within its bounds
   * - then on the same cores: layout of the derivative, route repair and GDS, whole
       sign-off, own checks and floorplan check
     - about 1 h 15 min
     - Route repair found no error; final DEF SHA-256 99e60a3734b4; SIGNOFF PASS, 29
       checks; own checks and floorplan check pass
   * - ``make signoff`` in all
     - 2 h 17 min 6 s
     - exit status 0
   * - ``make checks-selftest``
     - 14 s
     - Every own check failed on its planted fault, the stages' hold check among them
   * - ``make grade-plan``
     - 16 s
     - The plan's tables again; the macro clock report and each lead bound failed on the
       base, as they must
   * - ``make handoff``
     - 58 s
     - Views of the four databases; the 115 MHz revision and the grade have the base's
       154 pins in the same places, the derivative in the same order; both pin tables as
       documented
   * - ``make timing-summary`` (with ``make hold-summary``)
     - 14 s
     - Worst paths, clock limits and the hold table below
   * - ``make final-picture``, ``make n64-picture``, ``make grade-picture``
     - 35 s
     - ``runs/layout.png``, ``runs/layout_n64.png``, ``runs/layout_grade130.png``
   * - ``make eco-trial ECO_TRIAL_BUILD=build/eco_trial_early``, then
       ``signoff run signoff/ora_top.toml --only drc`` on its result (3 jobs), beside the
       end of ``make signoff``
     - 40 s and 37 min
     - The trial round at 7.0 ns on the release base; DRC PASS, 0 markers (below)

The first build of release 1.3 (commit 156fe65, the same flow with three sign-offs side
by side as in release 1.2) gave the base and the grade SIGNOFF PASS with the figures
below, but the kernel's out-of-memory killer ended the derivative's sign-off after its
routing check, with the machine's 47 GB in use; it was stopped there and the build was
run again. ``make signoff`` now runs two parts side by side: the base and the ECO on
cores 0 to 6, and the grade followed by the derivative on cores 7 to 14 (commit
5808fe5). That makes it 2 h 17 min against 1 h 38 min in release 1.2.

Verdicts
--------

::

  SIGNOFF PASS ora_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN ora_top-eco115 (not signed off): 29 passed; open: frozen; not applicable:
  rebuilt, levels, faults, record
  SIGNOFF PASS ora_top-grade130: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record
  SIGNOFF PASS ora_top-n64: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record

Every database passed every check with its locked limits, in ``func`` and ``shift`` at
the slow, typical and fast corners, with DRC on all 862 rules of the kit's deck and LVS
clean, with the decoupling cells in their rows. The own checks (scan shift through all
ten chains, four-state reset simulation of the final netlist, utilization, clock skew
and insertion delay by clock and corner, TopMetal2 spacing) passed on all four, the
grade's macro clock report and the derivative's floorplan check on theirs.

The 115 MHz revision's only open row is still the ``tool:`` row of its frozen check
(``signoff/pending``): the command stops with "frozen.start is the final layout itself".
It still refuses a final layout equal to its start, and this one is: the base meets
115 MHz with 0.95 ns to spare, the round touched no instance and rerouted no net, and its
final DEF is byte for byte the base's (SHA-256 7ae66747e31e for both). The frozen check
alone (``signoff run signoff/ora_top-eco115.toml --only frozen``, its own output folder)
was tried again after the release with signoff 1.6d: "frozen.start is the final layout
itself", as before, in 7 s.

Release bars
------------

After the release, ``signoff run --release`` judged the release build's layouts of the
base, the grade and the derivative, each with 7 jobs and its own output folder: the base
(cores 0 to 6) and the grade (cores 7 to 13) side by side, then the derivative on cores
0 to 6, with a continuous-integration run of a fresh clone on cores 7 to 14 beside it.
The checkout was commit c229a56, whose sign-off configurations, pending list, RTL, bench
and constraints are those of 5808fe5 and whose ``runs/signoff.csv`` holds the figures
that the release build recorded; its build folder was the release build's. Each run read
the same 30 input files, with the same SHA-256, as the release build's sign-off of that
database (the lists of inputs in the two runs' ``report.json``), among them the final DEFs
7ae66747e31e, 5189233ad789 and 99e60a3734b4, so the layouts judged are those that ship.
The 115 MHz revision was not judged with the release bars: its frozen row is open, and
the bars let no open row stand.

.. list-table:: Release bars on the release-1.3 layouts
   :header-rows: 1
   :widths: 18 58 24

   * - Database
     - Verdict
     - Wall time
   * - Base
     - ``SIGNOFF PASS ora_top: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - 26 min 54 s
   * - 130 MHz grade
     - ``SIGNOFF PASS ora_top-grade130: 30 passed; not applicable: frozen, rebuilt, levels,
       faults``
     - 27 min 3 s
   * - 64-site derivative
     - ``SIGNOFF PASS ora_top-n64: 30 passed; not applicable: frozen, rebuilt, levels,
       faults``
     - 32 min 34 s

The record check, which the recording runs of ``make signoff`` leave out, now compared
the 15 figures that each of them had written to ``runs/signoff.csv`` and passed all 17
items in each run (the 15 figures, none missing from the file, none recorded but not
measured): every figure equal to the one recorded (setup +1.3557, +0.28922 and +1.327 ns; hold +0.079845,
+0.088158 and +0.081234 ns; power 30.939, 35.139 and 38.965 mW; wire, cell area, cell
counts, end and exception counts). Against the release build's sign-off of the same
layout, every other check gave the same items, the same verdicts and the same notes, but
for DRC:

* DRC: under the release bars it ran the kit's 590 main rules, with 0 markers, and noted
  "the kit's extra rules were not run: this is a release of over 10,000 cells". The
  release build's sign-off ran all 862 rules on the same GDS files, with 0 markers. Both
  note "density was not checked" (metal density is left to the chip) and that the SRAM
  macros are black boxes, not checked inside.
* Every note of the base's run under the bars, as printed (the grade's run printed the
  same notes):

  ::

    equiv: compared only with scan_en = 0, scan_mode = 0
    equiv: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
        scan_out[4] and 5 more
    crossings: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated
        clocks, are not seen
    crossings: mode shift only shifts scan chains, and was not searched
    crossings: an input that the SDC times against a clock is taken as synchronous unless
        a [[crossing]] names it
    crossings: structure only: Gray coding, pulse widths and the data's stability are left
        to the bench
    coverage: 2 of 683 points left out, in ora_solver: the control starts the solver only
        when compaction has listed at least one row, and ends a run with no row itself
    coverage: 1 of 683 points left out, in ora_solver: the state register is written only
        with the nine values of its enumeration, so the default item is never taken
    corners: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance
        times 1.12 and 0.88
    lvs: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
        RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist,
        RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    rtl: compared only with scan_en = 0, scan_mode = 0
    rtl: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
        scan_out[4] and 5 more
    rtl: not a full proof: 46 of 34293 compare points rest on 20000 random cycles
        (u_compactor.column_left[0], u_compactor.column_left[1],
        u_compactor.column_left[2] and 43 more)
    drc: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
        RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist,
        RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    drc: the kit's extra rules were not run: this is a release of over 10,000 cells
    drc: density was not checked
    power: activity comes from a run without cell delays, so glitch power is left out
    routing: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    routing: nets with a non-default rule were held to the LEF's spacing, not to that
        rule's
    ir: static, with ideal supplies: VDD over its 31 pin shapes on TopMetal1; VSS over its
        31 pin shapes on TopMetal1
    mutants: control: set aside by rule, without proof, and redrawn: 101. Each changes
        only a RAM's idle pins, unused reads or order of words, or scan mode
    mutants: survivor 99 (control): rtl/ora_solver.sv:300: u_solver.step_count[1] inverted
        (Yosys's $aldff, pin Q, bit 1 of 4)

  The derivative's run printed the same but for these eight: a size note and a bench
  note of its own, and its own six notes on coverage points, the RTL comparison, supply
  pins and mutants in place of the base's:

  ::

    size: the design has 42437 of the 88000 cells planned
    bench: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    coverage: 2 of 684 points left out, in ora_solver: the control starts the solver only
        when compaction has listed at least one row, and ends a run with no row itself
    coverage: 1 of 684 points left out, in ora_solver: the state register is written only
        with the nine values of its enumeration, so the default item is never taken
    rtl: not a full proof: 41 of 37941 compare points rest on 20000 random cycles
        (u_compactor.column_left[0], u_compactor.column_left[1],
        u_compactor.column_left[2] and 38 more)
    ir: static, with ideal supplies: VDD over its 31 pin shapes on TopMetal1; VSS over its
        32 pin shapes on TopMetal1
    mutants: control: set aside by rule, without proof, and redrawn: 99. Each changes only
        a RAM's idle pins, unused reads or order of words, or scan mode
    mutants: survivor 97 (control): rtl/ora_solver.sv:300: u_solver.step_count[1] inverted
        (Yosys's $aldff, pin Q, bit 1 of 4)

  The scan outputs and the scan modes that the two comparisons leave out are covered by
  the own scan-shift check through all ten chains, which passed on every database in the
  release build. The surviving control mutant is the one that the bench's mutant record
  explains (*Bench, mutants and coverage*).

* The derivative's bench note: "the runs took 40 s in all; over 40 s makes gatesim and
  mutants slow", in both runs (40.289 s in the release build's sign-off, 40.475 s under
  the release bars, each with other runs on the machine); the base's runs took 25.9 and
  29.5 s. The command asks that the bench runs stay under 40 s together; at 64 they are
  at that bound. This is a note, not a failed item, and the bench was not changed in
  this release.

Decoupling cells
----------------

.. list-table:: Row fill of each database (the route stage's ``fill.txt``; the revision's
   from its round)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base
     - 115 MHz revision
     - 130 MHz grade
     - 64-site derivative
   * - Decoupling cells (7-site, 4-site)
     - 89,904 (79,661, 10,243)
     - 89,904, all where the base has them
     - 90,208 (80,148, 10,060)
     - 93,792 (82,617, 11,175)
   * - Area, and share of the free sites (supply pair ``VDD``/``VSS``)
     - 1,086,098 um2, 94.12% of 635,983
     - the base's
     - 1,090,955 um2, 94.38% of 637,054
     - 1,130,406 um2, 94.00% of 662,776
   * - Free sites in fill cells: gaps under 4 sites; remainders of wider gaps
     - 13,822; 23,562
     - the base's
     - 13,081; 22,697
     - 14,594; 25,163
   * - Gaps where a wire or a rule kept decoupling cells out
     - none
     - none
     - none
     - none

No rule kept a decoupling cell out of a gap where one fits; the only free sites without
one are gaps narrower than the 4-site cell and the remainders that the filler, taking the
widest cell first, leaves in wider gaps.

The ECO round's fill
--------------------

The trial round at 7.0 ns on the release base (sign-off's parasitics of the base; *Design
review*, H1) touched 1,266 instances (223 added, 959 resized, 84 moved; 2.32% of the
budget), closed all 17 ends behind logic, rerouted 2,302 nets with 0 router markers and
0 antenna faults, and left 88,128 of the base's 89,904 decoupling cells in the same
place; the round's rows hold 89,491, 94.03% of the free sites, with no gap kept from
them. Hold in both modes stayed +0.081 ns on its extraction. Sign-off's DRC on all 862
rules of the round's GDS (final DEF SHA-256 9a5d59609c01): PASS, 0 markers. Its budget
check failed on a budget of 0.5%, as it must. The 115 MHz round touched nothing, kept
all 89,904 cells in place, and its layout passed sign-off's DRC with the revision.

Hold in both modes
------------------

``make hold-summary`` (``flow/hold_summary.py`` on each stage's ``hold_modes.tsv``)
gave, for the release build:

.. list-table:: Worst hold at the fast corner by layout step
   :header-rows: 1
   :widths: 22 38 13 13 14

   * - Database
     - Step
     - ``func``
     - ``shift``
     - Margin
   * - Base
     - clock tree, placement estimates
     - +0.100 ns
     - +0.100 ns
     - 0.100 ns
   * -
     - route, global routes
     - +0.100 ns
     - +0.100 ns
     - 0.100 ns
   * -
     - route, extracted
     - +0.081 ns
     - +0.081 ns
     - 0.030 ns
   * - 115 MHz revision
     - ECO round, global routes
     - +0.099 ns
     - +0.099 ns
     - 0.030 ns
   * -
     - ECO round, extracted
     - +0.081 ns
     - +0.081 ns
     - 0.030 ns
   * - 130 MHz grade
     - clock tree, placement estimates
     - +0.100 ns
     - +0.100 ns
     - 0.100 ns
   * -
     - route, global routes
     - +0.100 ns
     - +0.100 ns
     - 0.100 ns
   * -
     - route, extracted; route repair, extracted
     - +0.086 ns
     - +0.086 ns
     - 0.030 ns
   * - 64-site derivative
     - clock tree, placement estimates
     - +0.100 ns
     - +0.100 ns
     - 0.100 ns
   * -
     - route, global routes
     - +0.100 ns
     - +0.100 ns
     - 0.100 ns
   * -
     - route, extracted; route repair, extracted
     - +0.090 ns
     - +0.090 ns
     - 0.030 ns

Sign-off's worst hold at the fast corner is now the same in both modes in every database
(+0.080 ns in the base and the revision, +0.088 ns in the grade, +0.081 ns in the
derivative): the reset ports' removal checks, which alone set the shift figure of
release 1.2 (+0.077 ns), now meet the flow's margin with the rest. ``make
checks-selftest`` in this build planted the shortened scan link on the base's clock
tree database, and the check stopped on it in ``func`` and ``shift``.

Figures before and after
------------------------

Release 1.2's figures are from its release build (commit 1a0da7b), those of 1.3 from
this one. The flow repeats exactly at a fixed thread count (the base rebuilt to one
final DEF in releases 1.0 to 1.2), so a rebuild moves no figure; as a yardstick of how
far a small change of the route alone moves them, the grade's reroute off Metal1 between
releases 1.1 and 1.2 moved setup by 0.002 ns, hold by 0.003 ns, power by 0.3%, the IR
figure by 0.001 percentage points and sign-off's clock skew by 0.002 ns. Moves beyond
that are explained below the table.

.. list-table:: Sign-off figures, release 1.2 and release 1.3
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Base
     - 115 MHz revision
     - 130 MHz grade
     - 64-site derivative
   * - Setup, ``func``, slow corner
     - +1.346 to +1.356 ns
     - +0.950 to +0.960 ns
     - +0.287 to +0.289 ns
     - +1.324 to +1.327 ns
   * - Hold, ``func``, fast corner
     - +0.082 to +0.080 ns
     - +0.082 to +0.080 ns
     - +0.087 to +0.088 ns
     - +0.082 to +0.081 ns
   * - Hold, ``shift``, fast corner
     - +0.077 to +0.080 ns
     - +0.077 to +0.080 ns
     - +0.077 to +0.088 ns
     - +0.082 to +0.081 ns
   * - Setup, ``shift``, slow corner
     - +16.438 to +15.845 ns
     - +16.438 to +15.845 ns
     - +17.288 to +16.662 ns
     - +16.154 to +15.966 ns
   * - Power in the workload run, typical corner; of it leakage
     - 30.95 to 30.94 mW; 0.015 to 0.083 mW
     - 31.82 to 31.80 mW
     - 35.08 to 35.14 mW; 0.016 to 0.083 mW
     - 38.90 to 38.97 mW; 0.017 to 0.087 mW
   * - Static IR drop, worst rail
     - 0.065% to 0.096% (0.78 to 1.16 mV)
     - 0.068% to 0.101% (0.82 to 1.21 mV)
     - 0.065% to 0.090% (0.79 to 1.08 mV)
     - 0.050% to 0.061% (0.60 to 0.74 mV)
   * - Clock skew, sign-off's clocks check
     - 0.255 to 0.230 ns
     - 0.255 to 0.230 ns
     - 0.253 to 0.246 ns
     - 0.263 to 0.261 ns
   * - Own clock check, ``clk_core`` at slow: skew over all sinks; over registers
     - 0.406; 0.406 ns, unchanged
     - unchanged
     - 0.592; 0.345 ns, unchanged
     - 0.440; 0.334 ns, unchanged
   * - Wire length; Metal1 wire; vias
     - 3.372 to 3.368 m; 82,415 um to none; 425,429 to 445,383
     - as the base
     - 3.368 to 3.301 m; none; 441,790 to 439,474
     - 3.732 to 3.655 m; none; 482,435 to 480,121
   * - DRC markers (862 rules), LVS
     - 0 and 0, clean
     - 0 and 0, clean
     - 0 and 0, clean
     - 0 and 0, clean

* Setup, ``func``: the base gained 0.010 ns (and the revision, the same layout, as
  much). Its detailed routes left Metal1 for Metal2 and above and route round the
  decoupling cells; the grade and the derivative, already off Metal1, moved within the
  yardstick.
* Hold, ``shift``: the shift-only ends (the reset ports' removal checks) were repaired to
  the flow's margin, so shift hold rose by 0.003 ns in the base and 0.011 ns in the
  grade and now equals ``func``. The base's ``func`` hold fell by 0.002 ns with its new
  route, within the stages' margins.
* Setup, ``shift``: every database lost 0.19 to 0.63 ns of its 15 to 17 ns. The worst
  shift path is the core reset port's recovery check through the reset-bypass
  multiplexer and the core reset's buffer tree, about 30 buffers long, which ended 0.60 ns
  later in the base (24.37 against 23.77 ns). In release 1.2 the clock tree stage's
  repair took out two slew buffers at the head of that tree (``load_slew11378``,
  ``load_slew11881``), which the stage, now repairing with both modes loaded, keeps.
* Power: the decoupling cells' leakage adds 0.067 to 0.070 mW in each database; the
  base's switching power fell by 0.085 mW with its shorter, higher route, so its total
  is 0.02 mW lower, and the grade and the derivative are 0.06 and 0.07 mW higher.
* Static IR drop rose by 0.011 to 0.033 percentage points, far inside the 3% limit and
  the block's 0.5% share. Current is unchanged but for the decoupling cells' leakage
  (0.2% of the total). The drop analysis now takes the decoupling cells' Metal1 supply
  fingers into each rail: the base's ``VDD`` network grew from 357,263 to 794,818
  resistors, the rail's current passes through nodes off its centre line at the
  fingers, and the worst node moved from (760.3, 1130.7) um to (750.8, 1182.7) um,
  0.69 mV lower there than in release 1.2. Added parallel metal cannot raise a real
  drop, so the rise is read as a change of the analysis's mesh, not of the grid; it was
  not traced further.
* Clock skew, sign-off's figure: the base's fell by 0.025 ns and the grade's by
  0.007 ns. The tree is the same: the own clock check, which times every sink on its
  own extraction, reads the same earliest, mean and latest arrival and the same skews for
  all three clocks at all three corners as in release 1.2, to the picosecond. Sign-off's figure is the spread of its own timed arrivals on its extraction of the
  routed clock wires, whose neighbours changed (no signal on Metal1 in the base, the
  decoupling cells beside the pins); that is where the difference lies.
* Wire length: the grade and the derivative used 2% less wire than in release 1.2, and
  the base 0.1% less, with 5% more vias in the base from its move off Metal1.
* DRC and LVS: unchanged, clean.

Limits and worst paths
----------------------

``make timing-summary`` on this build (sign-off's parasitics at the slow corner, no
OCV):

.. list-table:: Core clock's slack by path class
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Class
     - Base (9.0909 ns)
     - 115 MHz (8.6957 ns)
     - Grade (7.6923 ns)
     - Derivative (9.0909 ns)
   * - SRAM read
     - +1.341 ns, zero at 7.750 ns
     - +0.946 ns
     - +0.281 ns, zero at 7.411 ns, 13 ends within 0.3 ns
     - +1.301 ns, zero at 7.790 ns
   * - Row-step loop (37 ends)
     - +1.867 ns
     - +1.472 ns
     - +0.845 ns
     - +1.600 ns
   * - Other logic
     - +1.967 ns
     - +1.571 ns
     - +0.730 ns
     - +1.844 ns
   * - Port budget
     - +1.882 ns
     - +1.684 ns
     - +1.096 ns
     - +1.830 ns

The grade's read clocks lead their capturing registers by 0.161 to 0.437 ns at the slow
corner (lower bound 0.15 ns) and by 0.065 to 0.183 ns at the fast corner, against upper
bounds of 1.650 to 2.138 ns; the input side's setup is at least 3.844 ns and its hold at
least +0.074 ns.

Open rows
---------

``signoff/pending`` holds one row, the revision's frozen check (``tool:``). Nothing else
is open.

Continuous integration ran ``.ci/run`` on a fresh clone of commit 5808fe5, the release
commit, while the release build shared the machine: "15 passed, 0 failed" in 13 min
31 s. The new step ``hold-check-selftest`` builds the base through the clock tree and
plants the shortened scan link. Commit dedf167, which moves that step's router call into
``tools/tools.mk`` and adds these records, passed again on a fresh clone with the machine
otherwise idle: "15 passed, 0 failed" in 12 min 57 s.
