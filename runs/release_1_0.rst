Release 1.0
===========

Release 1.0 is commit f1b06a0. It was built once from a clean
checkout of that commit with an empty build folder, on 14 cores of the build machine,
with these steps in order:

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - Wall time
     - Outcome
   * - ``make signoff``: flow of the base to GDS
     - 1 min 12 s
     - Routed, 0 router markers
   * - Whole sign-off of the base (``signoff/ora_top.toml``)
     - 55 min
     - SIGNOFF PASS, 29 checks
   * - Own checks of the base
     - 2 min
     - All pass
   * - ECO round at 8.6957 ns, with its equivalence proof
     - 27 s
     - Timing met, 0 instances touched, proof passed
   * - Whole sign-off of the 115 MHz revision (``signoff/ora_top-eco115.toml``)
     - 56 min
     - SIGNOFF OPEN, 29 checks passed, frozen open
   * - Own checks of the revision
     - 2 min
     - All pass
   * - ``make handoff``
     - 38 s
     - Views of both revisions, same 154 pins, pin table as documented
   * - ``make timing-summary``
     - 8 s
     - Worst paths and clock limits (run record *Worst paths of both revisions*)
   * - ``signoff run signoff/ora_top.toml --release``
     - 20 min
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/ora_top-eco115.toml --release``
     - 20 min
     - SIGNOFF FAIL, 30 checks passed, frozen failed

``make signoff`` ran the base's whole sign-off with ``--record`` and 4 jobs, then the own
checks on the base, the ECO round and the 115 MHz revision's whole sign-off with
``--record``, then the own checks on the revision's database. Both runs wrote their
figures to ``runs/signoff.csv``, which this commit takes from that build. The two
``--release`` runs ran with 8 jobs, each with its own output folder, after the hand-off.

Verdicts
--------

The base passed every check of the command: SIGNOFF PASS ora_top, 29 passed, with frozen,
rebuilt, levels and faults not applicable (no ECO, no committed views, no hardened block
and no project fault list) and record not compared because the run recorded. The own
checks passed on its database: scan shift through all ten chains (eight of 1,307 flops,
141 and 115), the four-state reset simulation after each reset and all together,
59.00% utilization over the core, clock skew and insertion at each corner, and no
TopMetal2 shape.

The 115 MHz revision passed 29 checks and the own checks, and is open on one::

  OPEN  frozen       0 of 1 items passed, 13 s
          error run: frozen.start is the final layout itself [open: tool: frozen.start is
          the final layout itself]
  SIGNOFF OPEN ora_top-eco115 (not signed off): 29 passed; open: frozen; not applicable:
  rebuilt, levels, faults, record

The release runs judged the same layouts again with the release bars, under which
nothing may stay open. The base gave SIGNOFF PASS with 30 checks, the record check now
comparing its figures with those that ``make signoff`` had written. The revision passed
the same 30 and failed on the frozen row, which the release bars do not let stand open::

  ERROR frozen       0 of 1 items passed, 131 s
          error run: frozen.start is the final layout itself [open: tool: frozen.start is
          the final layout itself]
  SIGNOFF PASS ora_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL ora_top-eco115 (not signed off): 30 passed; failed: frozen; not
  applicable: rebuilt, levels, faults

In the release runs DRC ran the kit's 590 main rules and noted that "the kit's extra
rules were not run: this is a release of over 10,000 cells". The runs of ``make
signoff`` ran all 862 rules on the same GDS, also with no marker.

Open rows
---------

``signoff/pending`` holds one row::

  ora_top-eco115:frozen  tool: frozen.start is the final layout itself

The ECO round met 115 MHz on the base without a change, so the revision's layout is the
base's, byte for byte, and the frozen check, which compares a final layout with its
start, stops on it. That is a fault of the command. Nothing was touched to give it a
difference. The 115 MHz revision is therefore the base database signed off at 115 MHz,
and its verdict is open on that row alone. The round's own record, which compares the
two databases cell by cell, found nothing added, removed, resized or moved.

Figures
-------

.. list-table:: Figures of the two sign-off runs of ``make signoff``
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base, 9.0909 ns
     - 115 MHz revision, 8.6957 ns
   * - Setup slack, ``func``, slow corner
     - +1.346 ns
     - +0.950 ns
   * - Hold slack, fast corner, ``func`` and ``shift``
     - +0.082 and +0.077 ns
     - +0.082 and +0.077 ns
   * - Setup slack, ``shift``, slow corner
     - +16.438 ns
     - +16.438 ns
   * - Clock skew, port registers from the mean arrival, clock-pin slew
     - 0.255 ns, 0.150 ns, 112 ps
     - 0.255 ns, 0.150 ns, 112 ps
   * - Power in the workload run, typical corner
     - 30.95 mW
     - 31.82 mW
   * - Static IR drop
     - 0.065% (0.78 mV)
     - 0.068% (0.82 mV)
   * - Logic cells, registers, placed cells
     - 39,235, 10,712, 54,399
     - the same
   * - Cell area without macros
     - 1,096,279 um2
     - the same
   * - Die
     - 2,273.2 x 1,623.58 um, 3,690,722 um2
     - the same
   * - Router and DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control logic
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Worst solve, workload solve, ingest
     - 13,605 and 10,108 cycles, 3.9983
     - 13,605 and 10,108 cycles, 3.9983
   * - Instances touched by the ECO
     -
     - 0 of 54,413

The control-logic survivor is mutant 99, equivalent at N = 48 (run record *Bench,
mutants and coverage*).

Rehearsal
---------

A clean build of commit 3fa6c9f, with the same RTL, flow and ECO scripts and the bench
before the scan-mode reset case, ran ``make signoff`` first. It built the same layout (the
final DEF's SHA-256 begins 72449dc4481a), and the base gave SIGNOFF PASS with the same
timing, drop and size figures, with mutant 26 still surviving. Its 115 MHz run was
stopped after 23 checks had passed and frozen stood open, to make room for the release
build. It is not a verdict of its own.

What was not checked
--------------------

Metal density is not part of the sign-off runs, and the block carries no fill: the chip
fills and checks density. The static drop feeds the grid at all 31 TopMetal1 pins of each
rail, since the chip's bumps are not known here. The SRAM macros are black boxes in DRC
and LVS. Forty-six compactor registers rest on 20,000 random cycles in the rtl check
rather than on proof. The equivalence proof of the ECO round's netlist, which is the
base's final netlist unchanged, covers them.
Gate-level simulation ran the sign-off bench on the final netlist without timing.
