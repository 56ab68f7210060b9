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
