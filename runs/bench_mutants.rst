Bench, mutants and coverage
===========================

The first sign-off run of the bench and mutants (commit a2330b9) passed both bars with
five survivors, and measured the twelve runs at 47 s in all against the 40 s that the
bench must stay under::

  PASS  bench        17 of 17 items passed, 37 s
          note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 376 s
          note: survivor 16 (all): rtl/ora_sync.sv:15: u_pixel_buffer.g_drop_sync[0].u_sync.stage1 stuck at 0
          note: survivor 23 (all): rtl/ora_solver_lane.sv:416: ... minimum_term[2] stuck at 1 ...
          note: survivor 26 (all): rtl/ora_solver.sv:534: u_solver.emit_sampled is never reset
          note: survivor 97 (control): rtl/ora_imager.sv:359: u_imager.clear_all stuck at 0 ...
          note: survivor 99 (control): rtl/ora_solver.sv:296: u_solver.step_count[1] inverted

Each survivor got a better test (commit 0d24a08):

========  ===========================================================  ==============
Survivor  Test added                                                   Now
========  ===========================================================  ==============
16        DROP_COUNT read exactly after 37 and 21 dropped beats        caught
23        near-equal minima in every lane                              caught
97        a frame cut in mid-region, then a good frame's sums          caught
26        core reset during emission, descriptors checked              survives
99        solve time held to the row-step schedule                     survives
========  ===========================================================  ==============

Survivor 26 is overwritten at the first clock edge inside any core reset, which the reset
synchronizer guarantees, so it can only matter in scan mode. Survivor 99 only reorders a
step count within groups of four, which at N = 48 still ends each row step on its tenth
cycle, so it is equivalent at this size.

==========================  ==================  ================
Figure                      Before              After
==========================  ==================  ================
Mutants, all                passed, 3 survived  29 of 30
Mutants, control logic      passed, 2 survived  19 of 20
Line coverage               99.17%              100%
Branch coverage             98.04%              99.11%
Bench time (sign-off)       47.5 s              24.6 s
==========================  ==================  ================

Two solver branches are excluded from coverage as unreachable: the solver start with no
row, which the control never issues, and the state case's default item. The five branches
left uncovered are the reset synchronizers' scan-mode bypasses, which only test mode
reaches.


Scan-mode reset and the step count
==================================

Survivor 26 leaves ``u_solver.emit_sampled`` without a reset. In a functional reset the
synchronizer holds the core in reset for at least two core edges after the port rises,
and the clock runs meanwhile, so the flop is overwritten before the core leaves reset.
Only with ``scan_mode`` at 1 does the port act alone (*Occupancy imager and rearrangement
assigner*, section Reset structure, and *ora_top interface*, section Ports), and no run
drove ``scan_mode`` before.

The run ``resets_alone`` now resets its emission case a second time in scan mode, with
``scan_en`` at 0. The core clock stops low before the reset falls and starts again after
it rises, while the camera and ring clocks keep running for the copies of the reset in
their domains. ``mv_ready`` stays low from the run before, whose descriptors wait with
``mv_valid`` high. With no core edge, the bench checks that ``seq_busy`` is 1,
``seq_done`` 0 and ``mv_valid`` 0 just after the fall, at the end of the reset and after
its release. Once every synchronizer has taken the release, ``scan_mode`` returns to 0
and the bench makes the first accesses after a core reset: ``seq_start`` in the first
idle cycle, a ring write in the first ring cycle, the configuration, STATUS, DROP_COUNT
and map rows at their reset values, and the sums of a cut frame. A full run then follows
with every descriptor compared.

The case was first tried on copies of the RTL with a planted fault. With the flop
clocked but never reset, the full run after the reset came out one pair late
(``descriptor 70 is {last 0, cost 18, (17,1) -> (20,4)}, expected {last 0, cost 25,
(17,1) -> (21,4)}``), and the bench without the new case passed that copy. With the
bypass removed from the reset synchronizer, the check at the fall failed at once
(``seq_busy 1, seq_done 0, mv_valid 1, expected 1, 0, 0``).

The sign-off run of the bench and mutants on commit e527ed4 with the new bench::

  PASS  bench        17 of 17 items passed, 52 s
  PASS  mutants      2 of 2 items passed, 314 s
          note: control: set aside by rule, without proof, and redrawn: 101. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 99 (control): rtl/ora_solver.sv:300: u_solver.step_count[1] inverted (Yosys's $aldff, pin Q, bit 1 of 4)

  26,all,caught,test=resets_alone,rtl/ora_solver.sv:538: u_solver.emit_sampled is never reset

Survivor 99 is equivalent at ``ASSIGN_SIZE`` 48. The mutant inverts bit 1 at the
counter's output, so each reader sees the stored value with bit 1 flipped, and the next
value is computed from what is seen. The counter has two readers, its own increment and
the merge test ``step_count == MERGE_COUNT`` in the row-step state. It is written 0 at
reset, at each phase launch and at each merge, so every row step starts from a stored 0
that reads as 2. The value seen after k increments is then
4 * floor(k / 4) + p(k mod 4) with p = (2, 1, 0, 3): within each group of four the
mutant visits 2, 1, 0, 3 in place of 0, 1, 2, 3, and the carry out of 3 lands on the
next group's 2. This follows by induction from s(k + 1) = (s(k) + 1) XOR 2. Because p
keeps 1 and 3 in place, a count that must reach an odd value reaches it at the same
step. ``MERGE_COUNT`` is N/8 + 3, which is 9 at N = 48, so the merge comes on the tenth
cycle of every row step, as in the design:

============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Cycle k       0    1    2    3    4    5    6    7    8    9
Design        0    1    2    3    4    5    6    7    8    9
Mutant        2    1    0    3    6    5    4    7    10   9
============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The count seen never exceeds 10, so the 4-bit wrap plays no part, and nothing else in
the design reads the counter. The same holds at N = 64 (``MERGE_COUNT`` 11), but not at
N = 56, where the count would reach 10 at k = 8 and merge two cycles early. A copy of
the RTL with the mutant agreed with this: the bench's ``worst_solve``, ``ties`` and
``workload`` runs gave the same cycle counts as the design (13,605 for ``near_worst``,
10,108 for the workload), and the solver unit test passed 45 instances each at 48 and 64
and failed 36 of 45 at 56 with ``first read 3 cycles after the last``.

==========================  =====================  ==========================
Figure                      Before                 After
==========================  =====================  ==========================
Mutants, all                29 of 30               30 of 30
Mutants, control logic      19 of 20               19 of 20, 99 equivalent
Branch coverage             99.11%                 100% (559 of 559)
Line coverage               100%                   100%
Bench time (sign-off)       23.3 s                 28.0 s
``resets_alone`` alone      1.6 s                  2.2 to 2.4 s (3.0 s in sign-off)
==========================  =====================  ==========================

The machine carried other work during the sign-off run (load about 8), which inflates
every run's time. The gate-level runs of the bench were not repeated with the new case.

Survivor 26 again, release 1.4
------------------------------

In the release-1.4 build the draw over all modules left survivor 26 standing again in
the base, the 115 MHz revision and the derivative (29 of 30; the control survivor is
still 99's equivalent inversion)::

  note: survivor 26 (all): rtl/ora_solver.sv:538: u_solver.emit_sampled is never reset

Its test is the core reset in scan mode during emission in ``resets_alone``: the stale
pair that the mutant leaves in the pair queue came out in the full run at the end of
the run. The core resets between clock edges that release 1.4 added to ``resets_alone``
for the site tables come in between, clear the queue, and hid the mutant. In sign-off's
mutated netlist the mutant still clocks ``emit_sampled`` from a register that is 0 in
reset, so only a core reset in ``scan_mode`` with the core clock stopped can show it.

After the build, ``resets_alone`` runs the same emission case again right after the
core reset in scan mode and before any other core reset, with every descriptor checked.
With the mutant applied to the RTL, and with sign-off's own mutated netlist of it,
``resets_alone`` fails::

  BENCH FAIL resets_alone at 419058.1 ns: descriptor 70 is {last 0, cost 2, (8,1) -> (9,0)},
    expected {last 0, cost 1, (8,1) -> (9,1)}
  BENCH FAIL resets_alone at 419408.1 ns: run after a core reset in scan mode during
    emission: the moves cost 63 in all, the optimum is 32

All twelve runs pass on the RTL at 48 and at 64. The case adds about 23 us of simulated
time to ``resets_alone``. The sign-off runs of the release-1.4 build ran the bench
before this change, so their mutant figures are those above.
