Release 1.2
===========

Release 1.2 is commit 1a0da7b. It adds the 64-site derivative ``ora_top-n64`` (run record
*The 64-site derivative*) and lays out the 130 MHz grade again with its detailed routes
off Metal1 (run record *The 130 MHz grade*, section The spacing error, read again). The
base and the 115 MHz revision stay as in release 1.0. It was built once from a clean
checkout of that commit with an empty build folder, on 15 cores of the build machine,
with these steps in order:

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - Wall time
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS=--record``: flow of the base to GDS
     - 56 s
     - Routed, 0 router markers; final DEF SHA-256 72449dc4481a, that of release 1.0
   * - then on cores 0 to 4: whole sign-off of the base (``signoff/ora_top.toml``, 4 jobs)
     - 47 min
     - SIGNOFF PASS, 29 checks
   * - own checks of the base
     - 2 min
     - All pass
   * - ECO round at 8.6957 ns with its equivalence proof, then the whole sign-off of the
       115 MHz revision (``signoff/ora_top-eco115.toml``, 4 jobs) and its own checks
     - 48 min
     - Timing met (+0.940 ns), 0 instances touched, proof passed; SIGNOFF OPEN, 29 checks
       passed, frozen open; own checks pass
   * - beside them on cores 5 to 9: layout of the grade from the base's power grid, route
       repair and GDS
     - 1 min 15 s
     - Routed, 0 router markers, the route repair's check found no error; final DEF
       SHA-256 36fc5f2b0acb
   * - whole sign-off of the grade (``signoff/ora_top-grade130.toml``, 4 jobs), own checks
       and macro clock report
     - 49 min with the checks
     - SIGNOFF PASS, 29 checks; own checks pass; every read clock within its bounds
   * - beside them on cores 10 to 14: layout of the derivative from its own design file,
       route repair and GDS
     - 1 min 26 s
     - Routed, 0 router markers, the route repair's check found no error; final DEF
       SHA-256 edbf2c9bae40
   * - whole sign-off of the derivative (``signoff/ora_top-n64.toml``, 4 jobs), own checks
       and floorplan check
     - 59 min with the checks
     - SIGNOFF PASS, 29 checks; own checks and floorplan check pass
   * - ``make signoff`` in all
     - 1 h 38 min 33 s
     - exit status 0
   * - ``make grade-plan``
     - 14 s
     - The plan's tables again; the macro clock report failed on the base's late read
       clocks, and each lead bound failed on the base, as they must
   * - ``make handoff``
     - 44 s
     - Views of the four databases; the 115 MHz revision and the grade have the base's
       154 pins in the same places, the derivative in the same order; both pin tables as
       documented
   * - ``make timing-summary``
     - 10 s
     - Worst paths and clock limits of the four databases (run record *Worst paths of
       each database*)
   * - ``make n64-picture`` and ``make grade-picture``
     - 18 s
     - ``runs/layout_n64.png`` and ``runs/layout_grade130.png``

``make signoff`` wrote the figures of all four runs to ``runs/signoff.csv``, which this
release takes from that build; the base's and the revision's rows are unchanged, the
grade's follow its new route, and the derivative's are new. After the steps above,
``signoff run --release`` judged the grade's and the derivative's layouts again with the
release bars, each with 7 jobs and its own output folder, side by side. The ``--release``
runs of the base and the revision, whose layouts are those of release 1.0, were not
repeated.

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

With the release bars the grade and the derivative passed again, the record check now
comparing their figures with those that ``make signoff`` had written (19 min 22 s and
23 min 33 s, side by side)::

  SIGNOFF PASS ora_top-grade130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ora_top-n64: 30 passed; not applicable: frozen, rebuilt, levels, faults

In those two runs DRC ran the kit's 590 main rules and noted that "the kit's extra rules
were not run: this is a release of over 10,000 cells"; the runs of ``make signoff`` ran
all 862 rules on the same GDS files, with no marker.

The base and the revision gave the verdicts of release 1.0 and 1.1, and the base its
final DEF, so releases 1.0 and 1.1 stay buildable with their configurations and pending
row (finding D5). The revision's only open row is still the ``tool:`` row of its frozen
check (``signoff/pending``), which signoff 1.6d still refuses on a final layout equal to
its start; it was tried again in this build, unchanged. The grade and the derivative
passed every check with their locked limits, in the ``func`` and ``shift`` modes at the
slow, typical and fast corners, with DRC on all 862 rules and LVS clean. Sign-off's
routing check passed on both layouts, which route from Metal2 up.

Figures of the grade and the derivative
---------------------------------------

.. list-table:: Figures of the sign-off runs and own checks
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - 130 MHz grade
     - 64-site derivative
   * - Core period
     - 9.0909 ns
     - 7.6923 ns
     - 9.0909 ns
   * - Setup slack, ``func``, slow corner
     - +1.346 ns
     - +0.287 ns (release 1.1: +0.285)
     - +1.324 ns
   * - Hold slack, fast corner, ``func`` and ``shift``
     - +0.082 and +0.077 ns
     - +0.087 and +0.077 ns
     - +0.082 and +0.082 ns
   * - Setup slack, ``shift``, slow corner
     - +16.438 ns
     - +17.288 ns
     - +16.154 ns
   * - Port registers from the mean arrival; clock skew; clock-pin slew (sign-off's
       clocks check)
     - 0.150 ns; 0.255 ns; 112 ps
     - 0.133 ns; 0.253 ns; 57 ps
     - 0.164 ns; 0.263 ns; 81 ps
   * - Power in the workload run at the database's period, typical corner
     - 30.95 mW
     - 35.08 mW
     - 38.90 mW
   * - Static IR drop
     - 0.065% (0.78 mV)
     - 0.065% (0.79 mV)
     - 0.050% (0.60 mV)
   * - Placed cells (macros left out), cell area without macros
     - 54,399, 1,096,279 um2
     - 53,568, 1,096,041 um2
     - 58,468, 1,204,587 um2
   * - Metal1 wire, all wire
     - 82,415 um, 3.372 m
     - none, 3.368 m
     - none, 3.732 m
   * - Utilization over the core (own check)
     - 59.00%
     - 58.99%
     - 59.27%
   * - Worst full solve (bench ``worst_solve``); intake (bench ``ingest``)
     - 13,605 cycles at 48; 3.9983
     - 13,605 cycles at 48; 3.9983
     - 28,051 cycles at 64; 3.9983
   * - Router and DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean

The grade's read clocks lead their capturing registers by 0.156 to 0.423 ns at the slow
corner (the rule's lower bound is 0.15 ns), and at the fast corner by 0.063 to 0.182 ns,
against upper bounds of 1.649 to 2.131 ns where the read paths would keep 0.1 ns of
hold. The input side's setup is at least 3.556 ns and its hold at least +0.073 ns.

.. list-table:: Own clock check of ``clk_core``, slow corner
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Database
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
     - Register skew (ns)
   * - Base
     - 10,470
     - 0.984
     - 1.175
     - 1.390
     - 0.406
     - 0.406
   * - 130 MHz grade
     - 10,470
     - 0.667
     - 1.127
     - 1.259
     - 0.592
     - 0.345
   * - 64-site derivative
     - 11,686
     - 0.999
     - 1.290
     - 1.439
     - 0.440
     - 0.334

The derivative's scan chains hold 1,459 flops in each of the eight core chains, 141 on the
camera clock and 115 on the ring clock; the scan shift check passed 1,524 bits through
each core chain.

Open rows
---------

``signoff/pending`` holds one row, the revision's frozen check (``tool:``). Nothing else
is open.

Continuous integration ran ``.ci/run`` on a fresh clone of commit f3aeed5, whose code is
that of the release commit: "14 passed, 0 failed" in 947 s, with the two sign-off runs of
the grade and the derivative sharing the machine; and again on commit f2d1664, which adds
these records, with the machine otherwise idle: "14 passed, 0 failed" in 733 s. The derivative's steps (its bench,
mutants and coverage at 64, flow to global placement, equivalence, early check and
floorplan check) were timed alone before: 70 s for the flow, proof, early check and
floorplan check together.
