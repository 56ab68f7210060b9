Release 1.4
===========

Release 1.4 is commit 3d524ac, which adds one bench case after the builds below
(section Notes of the sign-off runs). It changes the RTL after freeze to mend two faults in
how the assertion of a reset meets logic that keeps running (*Design review*, S1 and S2),
and lays out and signs off every database again from the mended netlist. The
constraints, floorplans, outlines, macro places and power grids are those of release
1.3. The pins keep their edges, layers and bands, but the floorplan's pin placer orders
and places them within a band by their connections in the netlist, so 131 of the 152 signal pins moved against release
1.3; *ora_top integration notes* holds the new tables. The one flow change is in the grade's clock-tree stage, which can now drive
a read clock pin through a clock buffer of its own (section First build below).

The two faults
--------------

S1. A core reset cleared the imager's table strobe (``s4_valid``) and the site table's
access registers (``ring_pending``, ``ring_access``, ``ring_we``, ``ring_sel``)
asynchronously, while both site-table macros kept clocking. The macros' enable, write
enable and address pins are combinational in these registers, so they changed as soon as
``rst_core_n`` fell, inside the setup and hold window of the next ``clk_core`` edge when
it fell late in a cycle. A real macro could then write the stale ring data into a
threshold word or a sum into another word, which every reset must leave intact. These
registers now take the core reset as a synchronous clear from a two-stage copy of
``rst_core_n`` in ``clk_core`` (``u_core_in_tables``, replaced by the port in
``scan_mode`` as the other copies are). The minimum core reset of 160 ns holds that copy
low for many core cycles.

S2. A camera reset clears the Gray-coded drop count on the camera side at once, and its
two-stage synchronizer into ``clk_core`` can take a mix of old and new bits. DROP_COUNT
loaded that sample on the next edge, and its clear comes from a separate synchronizer of
the same pin, which can see the fall one edge later. With DROP_COUNT at 10 (Gray 1111) a
mix read as 5 for a core cycle. The synchronized count now passes two more stages before
DROP_COUNT, which gives the reset level the two core cycles of margin that the write
pointer already had.

Neither fault shows in a zero-delay simulation of the whole block, so each test was
first run on the RTL before the mend (the tree of commit e736af3), where it must fail.

.. list-table:: Tests of the two faults
   :header-rows: 1
   :widths: 26 37 37

   * - Test
     - RTL before the mend
     - Mended RTL
   * - Front-end unit bench, ``table_resets`` (four core resets 0.30 to 0.40 of a core
       period after an edge in mid-frame, two with a THRESHOLD write waiting; a check of
       every input pin of both macros in every test)
     - FAIL for all three seeds in both synchronizer builds, 8 failed checks a run, for
       example ``THRESHOLD macro pins: A_MEN/A_WEN/A_REN 101->001 A_ADDR 12f->1ff at
       72036.960 ns, 3.255 ns after a rising edge of A_CLK``; ``frame_resets`` fails on
       the same check
     - PASS, 59 checks a run; seeds 1 to 40 pass in both builds
   * - Front-end unit bench, ``drop_resets`` (eight camera resets, the core's copy of the
       reset just under one core period late, DROP_COUNT after every core edge)
     - FAIL with the synchronizer models that resolve at random, for seeds 1 to 3 in 7,
       8 and 8 of the 8 resets and for every seed from 1 to 200, for example ``DROP_COUNT
       only 10, then 0 (1 wrong, first 5 at core edge 3 after the fall)``
     - PASS for seeds 1 to 200 in both synchronizer builds
   * - Bench, ``resets_alone`` (a core reset between edges while the imager completes a
       site in every cycle, and one while a ring THRESHOLD write waits, then every
       THRESHOLD and SUM word read back over the ring)
     - PASS: the read-back sees no changed word in a zero-delay simulation
     - PASS (sites 0 to 490 and 0 to 234 held the new frame's sums; the waiting write
       ended with ERROR and its word holds the new value)

``drop_resets`` fails before the mend only with the random synchronizer models: with the
block's own synchronizers every Gray bit changes in the same sample, so the mix never
forms. On the mended RTL a THRESHOLD write that waits in the table when ``rst_core_n``
falls is carried out during the reset, about two core edges later, because the core reset
clears the imager's pipeline before the table's own clear arrives. The interface allows
it: an access outstanding at a core reset completes with ERROR whether or not the core
carried it out.

The bench's read-back part stays in ``resets_alone``, since the bench holds twelve runs
at most. A checker bound to the macro model in the top-level bench was tried first and
taken out again (below).

First build, stopped
--------------------

The first ``make signoff SIGNOFF_FLAGS=--record`` of the mended RTL (commit a0fecda,
empty build folder) was stopped after 25 minutes with two faults:

::

  FAIL  design       13 of 14 items passed, 3 s
          fail bench/inside: 1 places where the bench reaches inside the design:
          tb/ora_tb_macro_pins.svh:125 bind RM_IHPSG13_1P_512x32_c2_bm_bist

  clock tree: u_pixel_buffer.u_memory_high.u_macro/B_CLK on clknet_5_3_0_clk_core,
    168.0 um from its nearest pin, 0.272 ns ahead of the earliest of its 19 capturing
    registers, slew 0.517 ns, read hold 2.110 ns (attempt 2): moved
  clock tree: u_pixel_buffer.u_memory_low.u_macro/B_CLK on clknet_5_4_0_clk_core,
    105.2 um from its nearest pin, 0.252 ns ahead of the earliest of its 32 capturing
    registers, slew 0.491 ns, read hold 2.124 ns (attempt 2): moved
  Error: clock_tree.tcl, 159 clock tree: no net of clk_core within 250 um reaches
    u_pixel_buffer.u_memory_high.u_macro/B_CLK 0.200 ns ahead of its capturing registers

The design check refuses a bench that reaches inside the design, and the pin checker had
been bound into the top-level bench. It moved to the front-end unit bench, which builds
the units itself (commits 1a11320 and 608549d).

The grade's clock-tree stage stopped because both pixel buffer read clocks found tree
nets early enough (0.22 to 0.27 ns ahead of their capturing registers against the 0.2 ns
lead), but each such net within 250 um carried so much load and wire that the edge at
the pin reached 0.49 to 0.60 ns, over the stage's bound of 0.45 ns, and one net takes one
macro pin at most. The mended RTL adds 32 registers to the pixel buffer's core side, and
the tree near it changed. The stage now gives such a pin a clock buffer of its own
(``sg13g2_buf_8``) at the tap of an early net, chosen for the lead with the buffer's
delay, first estimated and then learnt from each try (commit d77d778). On the same
placement:

::

  clock tree: u_pixel_buffer.u_memory_high.u_macro/B_CLK on clknet_5_3_0_clk_core through
    its own sg13g2_buf_8, 168.0 um from the tap, 0.236 ns ahead of the earliest of its 19
    capturing registers, slew 0.067 ns (0.153 ns at the buffer's input), read hold
    2.134 ns (attempt 2)
  clock tree: u_pixel_buffer.u_memory_low.u_macro/B_CLK on clknet_5_4_0_clk_core through
    its own sg13g2_buf_8, 105.2 um from the tap, 0.171 ns ahead of the earliest of its 32
    capturing registers, slew 0.063 ns (0.219 ns at the buffer's input), read hold
    2.134 ns (attempt 1)

The base and the derivative hang their macro clock pins by the mean rule and do not use
this branch.

Release build
-------------

Both runs started from an empty build folder on the build machine's 15 cores:

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - Wall time
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS=--record`` at commit d77d778: flow of the base to
       GDS
     - 1 min 41 s
     - Routed, 0 router markers; final DEF SHA-256 c3e46cfda6cd
   * - then on cores 0 to 6: whole sign-off of the base (4 jobs) and its own checks
     - 1 h 12 min and about 3 min
     - SIGNOFF PASS, 29 checks; own checks pass
   * - ECO round at 8.6957 ns with its equivalence proof, then the whole sign-off of the
       115 MHz revision and its own checks
     - about 1 h 21 min
     - Timing met (setup WNS +1.015 ns, TNS 0, hold +0.080 ns on the round's
       extraction), 0 instances touched, 0 nets rerouted, final DEF equal to the base's;
       SIGNOFF OPEN, 29 checks passed, frozen open; own checks pass
   * - beside them on cores 7 to 14: layout of the grade, whole sign-off, own checks and
       macro clock report
     - about 1 h 26 min
     - SIGNOFF PASS, 29 checks, setup +0.189 ns; own checks pass; the macro clock report
       failed: the low pixel buffer's ``B_CLK`` leads by 0.135 ns, under the rule's
       0.150 ns
   * - then on the same cores: layout of the derivative, route repair and GDS, whole
       sign-off, own checks and floorplan check
     - about 1 h 41 min
     - Route repair found no error; final DEF SHA-256 56836b09bc4e; SIGNOFF PASS, 29
       checks; own checks and floorplan check pass
   * - ``make signoff`` in all
     - 3 h 7 min 53 s
     - exit status 2, from the grade's macro clock report alone
   * - ``make signoff-grade SIGNOFF_FLAGS=--record CPUS=0-6`` at commit 3ad4333, beside
       the end of the derivative's run: layout of the grade, whole sign-off, own checks
       and macro clock report
     - 1 h 28 min 28 s
     - Route repair found no error; final DEF SHA-256 6e7a91e8a2ea; SIGNOFF PASS, 29
       checks; own checks pass; every read clock 0.215 to 0.452 ns ahead, within its bounds
   * - then ``make grade-plan``, ``make timing-summary`` (with ``make hold-summary``),
       the three pictures and ``make handoff``
     - about 5 min
     - Limits by path class below; ``make handoff`` first failed because the pin
       tables of the integration notes were those of release 1.3, and passed once they
       were regenerated
   * - continuous integration, ``.ci/run`` on a fresh clone of 3ad4333 with the bench
       case of commit 3d524ac applied, beside the two sign-offs
     - 20 min 42 s
     - 15 passed, 0 failed; the mutant check caught 30 of 30 at 48 and at 64, with the
       equivalent control survivor alone left
   * - a fresh clone of 3ad4333, ``make gds`` and ``make n64`` in a build folder of its
       own
     - about 4 min
     - Final DEFs c3e46cfda6cd (base) and 56836b09bc4e (derivative), equal to those
       signed off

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

The grade's line is that of its second run, at commit 3ad4333; its first, at d77d778,
gave the same verdict with setup +0.189 ns, and its macro clock report failed.

The 115 MHz revision's only open row is still the ``tool:`` row of its frozen check
(``signoff/pending``), tried again in this build with signoff 1.6d: "frozen.start is the
final layout itself". The mended base meets 115 MHz with 1.02 ns to spare, the round
touched no instance and rerouted no net, and the revision's final DEF is the base's (SHA-256
c3e46cfda6cd for both).

Figures against release 1.3
---------------------------

.. list-table:: Sign-off figures, release 1.4 (release 1.3)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Base
     - 115 MHz revision
     - 130 MHz grade
     - 64-site derivative
   * - Setup slack, ``func``, slow corner
     - +1.413 ns (+1.356)
     - +1.018 ns (+0.960)
     - +0.149 ns (+0.289)
     - +1.365 ns (+1.327)
   * - Hold slack, fast corner, both modes
     - +0.073 ns (+0.080)
     - +0.073 ns (+0.080)
     - +0.067 ns (+0.088)
     - +0.072 ns (+0.081)
   * - Power in the workload run
     - 31.53 mW (30.94)
     - 32.42 mW (31.80)
     - 35.73 mW (35.14)
     - 39.07 mW (38.97)
   * - Static IR drop
     - 0.065% (0.096%)
     - 0.066% (0.101%)
     - 0.087% (0.090%)
     - 0.118% (0.061%)
   * - Logic cells; registers
     - 39,233 (39,235); 10,746 (10,712)
     - the base's
     - the base's netlist
     - 42,424 (42,437); 11,962 (11,928)
   * - Placed cells; cell area
     - 54,021 (54,544); 1,103,631 um2 (1,096,894)
     - the base's
     - 54,261 (53,430); 1,103,636 um2 (1,094,950)
     - 58,630 (58,452); 1,214,677 um2 (1,204,410)
   * - Decoupling cells, share of the free sites
     - 89,609, 94.31% (89,904, 94.12%)
     - the base's
     - 89,461, 94.09% (90,208, 94.38%)
     - 92,922, 93.82% (93,792, 94.00%)
   * - Final DEF SHA-256
     - c3e46cfda6cd (7ae66747e31e)
     - the base's
     - 6e7a91e8a2ea (5189233ad789)
     - 56836b09bc4e (99e60a3734b4)

The base's setup slack rose by 57 ps and its hold fell by 7 ps with its new placement and
tree (the pixel buffer's SRAM read still binds first, at +1.39 ns by ``make timing-summary``). The 34 new registers are the two flops of the tables' reset copy
and the 32 of the drop count's two stages; synthesis gave two fewer logic cells in all,
which was not traced. The ECO round's record:

::

  timing (ns)             start  repaired   routed
  setup WNS               0.998     1.011    1.015
  setup TNS               0.000     0.000    0.000
  hold WNS                0.066     0.100    0.080
  instances            this round  since base
  touched                       0           0
  budget              2161 instances, 4% of the base's 54035
  nets rerouted       0
  timing met          yes

The own checks passed on every database: scan shift through all ten chains (the base's
core chains 1,311 and 1,312 flops long), the four-state reset simulation of each
netlist after each reset, utilization (59.21% of the core in the base, 59.55% in the
derivative), clock skew and insertion delay at each corner, and TopMetal2 spacing. The
derivative's floorplan check passed, its core chains 1,462 to 1,464 flops long.


Limits by path class
--------------------

``make timing-summary`` timed each final layout at the slow corner on sign-off's
parasitics without OCV (``flow/clock_limit.tcl``):

.. list-table:: Worst slack of the core clock by path class, release 1.4
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Class
     - Base, 9.0909 ns
     - 115 MHz, 8.6957 ns
     - Grade, 7.6923 ns
     - Derivative, 9.0909 ns
   * - SRAM read
     - +1.394 ns, zero at 7.697 ns
     - +0.998 ns
     - +0.252 ns, zero at 7.440 ns, 37 ends within 0.3 ns
     - +1.339 ns, zero at 7.752 ns
   * - Row-step loop
     - +2.012 ns
     - +1.617 ns
     - +0.499 ns
     - +1.608 ns
   * - Other logic
     - +2.008 ns
     - +1.613 ns
     - +0.001 ns, 5 ends within 0.3 ns
     - +1.520 ns
   * - Port budget
     - +1.899 ns
     - +1.702 ns
     - +1.053 ns
     - +1.737 ns

The pixel buffer's SRAM read binds first in every database. For the grade the report gives other logic +0.001 ns, on the path
``u_regs.access_kind[0]`` to ``u_regs.response_rdata[7]``, while sign-off's worst setup
slack over all paths is +0.149 ns with OCV; the report should read no lower than
sign-off. The difference was not traced in this release, and the path tables of *Worst
paths of each database* are those of release 1.3.

Notes of the sign-off runs
--------------------------

The runs printed the notes of release 1.3 (run record *Release 1.3*, section Release
bars) with these differences:

* Mutants: besides the control survivor of every release (``u_solver.step_count[1]``
  inverted, which is equivalent at N = 48), the draw over all modules of the base and
  the 115 MHz revision had a survivor of its own, ``survivor 26 (all):
  rtl/ora_solver.sv:538: u_solver.emit_sampled is never reset``: 29 of 30 caught, above
  the 85% bar. The core resets for the
  site tables, added to ``resets_alone`` ahead of its last full run, had hidden the
  stale pair by which the bench used to catch it. After the build, ``resets_alone``
  runs the emission case again right after its core reset in scan mode; with the mutant
  it fails, and continuous integration's mutant check on the same draw caught 30 of 30
  at 48 and at 64 (record *Bench, mutants and coverage*). The sign-off runs of this
  build ran the bench before that change.
* Bench: ``the runs took 41 s in all; over 40 s makes gatesim and mutants slow`` for the
  base (40.6 s; 25.9 s in release 1.3), from the longer ``resets_alone``. The
  derivative's runs took 62 s (40.3 s in release 1.3), with other runs on the machine.
* Coverage: 685 points at 48 (683 in release 1.3), the same three left out by rule.
* RTL comparison: 48 of 34,395 compare points rest on random cycles (46 of 34,293).
