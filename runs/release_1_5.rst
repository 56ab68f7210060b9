Release 1.5
===========

Release 1.5 is commit 0955bad. It changes the RTL after freeze to mend a fault in
how the assertion of the core reset reaches the logic behind the site tables (*Design
review*, S3), and lays out and signs off every database again from the mended netlist.
The constraints, floorplans, outlines, macro places and power grids are those of release
1.4. Two flow stages changed on the way, each reached only where its fault showed: the
grade's clock-tree stage looks further for the tap of a read clock that takes a buffer of
its own, and the detail-place stage puts back a port buffer that the setup repair took
out (section First build below).

The fault
---------

Release 1.4 cleared the site tables' access registers and the imager's sum-write stage
from a two-stage copy of ``rst_core_n`` in ``clk_core``, so the pins of both macros
changed only at edges. The registers that feed them were still cleared at once, each
when the reset net reached it: the imager's pipeline (``s3_done``, ``s3_done_select``,
the column accumulators) and the register block's table request (``tbl_req``). When
``rst_core_n`` fell late in a cycle, the first edge could load the access registers from a
partly cleared state, and the second edge, before their own clear, carried it out:

* a SUM write with a valid strobe and a sum of 0, or only some of its bits, when
  ``s3_done`` took the clear after the edge and the accumulators before it;
* a THRESHOLD write whose address, data and write enable came bit by bit from two
  accesses, when the enable of those 44 registers (``ring_idle && tbl_req``) fell at each
  of them at its own time. A read handed over after a write could turn into a write.

The imager, the register block, the read side of the pixel buffer and the core's copies of
the camera and ring resets now take the core reset from ``u_core_in_tables``, the same
copy that clears the access registers. All of them clear after one ``clk_core`` edge, so
no earlier edge sees a partly cleared state, and an access that has started finishes.
Run control, the maps, compaction, the solver and the move emitter are still cleared at
once, which keeps ``seq_busy``, ``seq_done`` and ``mv_valid`` at their reset values while
the reset is low. Of that logic only the imager's arm strobe reaches a table pin by the
third edge, the last one that can still load an access, and it can only move the imager
between its idle and armed states, which both keep the accumulators cleared. The
register count is unchanged (10,746): the RTL change is a rewiring of four resets. In
``scan_mode`` the copy is replaced by the port, as before, and *ora_top interface*,
section Resets, now says which registers still need one clock edge there.

The test
--------

A zero-delay simulation clears every register at the same instant, so the fault needs a
model of the reset's arrival. The unit bench ``skew`` (``tests/unit/skew/``) builds
``ora_top`` twice. One instance takes the core reset a little before a ``clk_core`` edge
and the other a little after it; between the two, each register bit of the design takes
the first instance's value at random ("the clear reached it before the edge"), and a
little after the edge each bit again takes the first instance's value at random ("its
input saw the clear"). The register list comes from the RTL at build time (Yosys,
``proc`` and ``flatten``): 1,407 registers, 10,746 bits. After the reset every THRESHOLD
and SUM word is read back over the ring. THRESHOLD words must hold what was written to
them, the word of an access cut by the reset its old or new value; each SUM half word
must be the last frame's sum or this frame's, with this frame's on a prefix of the sites
in completion order. The 33 runs drop the reset while the imager completes a site in
every cycle (12 runs, at 85 and 110 MHz), in and around the cycle in which a THRESHOLD
write or read is handed to the table after a write to another word (16 runs), and in
random traffic with a random geometry (4 runs); one more run spoils one word of each table
and must fail on those two words alone.

.. list-table:: The bench ``skew`` before and after the mend
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - Outcome
   * - Before the mend (tree of commit 7a745ee)
     - 6 of 33 runs fail. ``sums.1``: ``SUM word 0x1d4 written with 00000000`` at the
       second edge after the fall, then ``FAIL: site (29, 8), SUM word 0x13d4 bits
       15:0, reads 0000, run 1 sum 05c4, run 2 sum 0484``; ``sums.9`` a partial sum
       (``reads 0040, run 1 sum 0439, run 2 sum 00cf``); ``thresholds.16``: ``THRESHOLD
       word 0x0f5 written with 609b6f28``, a word that no write addressed, then ``FAIL:
       THRESHOLD word 0x10f5 reads 609b6f28, expected 87d572c4``; ``thresholds.24``: a
       read turned into a write (``FAIL: THRESHOLD word 0x11dc reads 9d8d1a9f, expected
       4b3f71b6``); ``mixed.32`` a SUM half word of 0; the spoiled run also found a
       partial sum beside its two words
   * - Mended (commit 4871bed)
     - 33 of 33 as expected; the spoiled run fails on its two words alone

The model has limits, which the bench's runs bear out but do not remove. Its second
random choice can clear a register whose input could not yet have seen the clear, which
can only add failures, and none appeared on the mended RTL. It models one edge, e1, plus
the synchronizers' first stages, and ties no arrival to a time within the cycle. Camera
and ring edges are kept 0.2 ns away from core edges. The SRAM and clock-gate models'
own state is not copied. So detection is by chance: 2 of the 12 SUM runs and 2 of the 16
THRESHOLD runs failed before the mend, and the bench relies on its number of runs.

The bench's runs on the mended RTL took 98 s after a build of about 60 s (4 jobs). The
front-end unit bench, which builds the units with the top's reset wiring, follows the
new wiring, and its clear marker follows the copy.

First build
-----------

``make signoff SIGNOFF_FLAGS=--record`` at commit db27021, from an empty build folder,
built the base to GDS in under 2 minutes and then ran its two parts. The base, its ECO
round and the 115 MHz revision went through (section Release build). The other part
stopped twice:

::

  clock tree: no net of clk_core within 250 um reaches u_solver.u_row_table.u_macro/A_CLK
    0.200 ns ahead of its capturing registers with its pin alone on it
  Error: clock_tree.tcl, 159 clock tree: no net of clk_core within 250 um reaches
    u_solver.u_row_table.u_macro/A_CLK 0.200 ns ahead of its capturing registers through
    a buffer of its own

  FAIL  electrical   18 of 19 items passed, 814 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The grade's clock-tree stage found the row table's 17 capturing registers at 1.968 ns,
so its read clock needed a tap at 1.768 ns or earlier, less the 0.08 ns of a buffer. The
nearest tree net that early lay 250.2 um away (1.780 ns, just too late in any case), and
the earliest ones within 400 um were 355 to 392 um away (1.259 to 1.425 ns). A pin on a
buffer of its own has its branch to itself, so the stage now looks up to 450 um away for
the tap in that case, under the same slew bound and the full lead (commit c479742). On
the same placement the row table's clock pin then hung on a net 355 um away through its
own ``sg13g2_buf_8``, 0.354 ns ahead of its capturing registers with a slew of 0.108 ns.

In the derivative the setup repair of the detail-place stage, rebuffering with positive
slack everywhere (it removed 1,169 buffers and inserted 507), took out the input buffer of
``rst_core_n`` and left the port driving ``u_core_in_ring``'s first stage, its scan
multiplexer and a new buffer. The stage now notes the ports that ``buffer_ports``
buffered and puts a buffer after any of them that the repair left without one (commit
0955bad):

::

  detail place: input rst_core_n drives 3 pins after setup repair, so it is buffered again

In the base and the grade no port lost its buffer, so the stage changes nothing there:
the base's detail-place DEF is the same with and without it (SHA-256 0f0c76e15089).
The derivative's sign-off was stopped after that failure and started again from its own
layout once the stage was mended. These two commits reach only the grade and the
derivative, which were then built and signed off each in a checkout and build folder of
its own at commit 0955bad, beside the end of the base's part.

Release build
-------------

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - Wall time
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS=--record`` at commit db27021: flow of the base to
       GDS
     - 1 min 24 s
     - Routed, 0 router markers; final DEF SHA-256 10d826a3e540
   * - then on cores 0 to 6: whole sign-off of the base (4 jobs) and its own checks
     - 1 h 15 min and about 3 min
     - SIGNOFF PASS, 29 checks; own checks pass
   * - ECO round at 8.6957 ns with its equivalence proof, then the whole sign-off of the
       115 MHz revision and its own checks
     - about 1 h 32 min
     - Timing met (setup WNS +1.003 ns, TNS 0, hold +0.089 ns on the round's
       extraction), 0 instances touched, 0 nets rerouted, final DEF equal to the base's;
       SIGNOFF OPEN, 29 checks passed, frozen open; own checks pass
   * - beside them on cores 7 to 14: the grade's layout, and the derivative's layout and
       sign-off
     - about 30 min
     - The grade's clock-tree stage stopped; the derivative's sign-off failed its
       electrical check and was stopped (section First build)
   * - ``make signoff`` in all
     - 2 h 51 min
     - exit status 2, from the grade and the derivative
   * - ``make signoff-grade SIGNOFF_FLAGS=--record CPUS=7-14`` at commit 0955bad in a
       checkout of its own: layout of the grade, whole sign-off, own checks and macro
       clock report
     - 1 h 32 min
     - Route repair found no error; final DEF SHA-256 426d4c3819e7; SIGNOFF PASS, 29
       checks; own checks pass; every read clock 0.223 to 0.426 ns ahead, within its
       bounds
   * - ``make signoff-n64 SIGNOFF_FLAGS=--record CPUS=7-14`` at commit 0955bad in a
       checkout of its own: layout of the derivative, whole sign-off, own checks and
       floorplan check
     - 1 h 41 min
     - The stage buffered ``rst_core_n`` again; route repair found no error; final DEF SHA-256 56be7b6ebe54; SIGNOFF PASS, 29 checks; own checks and floorplan check pass
   * - continuous integration, ``.ci/run`` on a fresh clone of 0955bad, beside the
       derivative's sign-off
     - 25 min 51 s
     - 15 passed, 0 failed; the unit bench ``skew`` passed its 33 runs in 3 min 34 s with its build
   * - then ``make grade-plan``, ``make timing-summary`` (with ``make hold-summary``),
       the three pictures and ``make handoff``, on the four databases gathered into one
       build folder
     - about 5 min
     - Limits by path class below; ``make handoff`` first failed because the pin tables of the integration notes were those of release 1.4 (the pin placer put 134 of the 152 signal pins at other places within their bands, on the same edges and layers), and passed once they were regenerated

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

The 115 MHz revision's only open row is the ``tool:`` row of its frozen check
(``signoff/pending``), tried again in this build: "frozen.start is the final layout
itself". The round touched no instance and rerouted no net, so the revision's final DEF
is the base's.

Figures against release 1.4
---------------------------

.. list-table:: Sign-off figures, release 1.5 (release 1.4)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Base
     - 115 MHz revision
     - 130 MHz grade
     - 64-site derivative
   * - Setup slack, ``func``, slow corner
     - +1.429 ns (+1.413)
     - +1.034 ns (+1.018)
     - +0.276 ns (+0.149)
     - +1.382 ns (+1.365)
   * - Hold slack, fast corner, both modes
     - +0.081 ns (+0.073)
     - +0.081 ns (+0.073)
     - +0.076 ns (+0.067)
     - +0.087 ns (+0.072)
   * - Power in the workload run
     - 31.47 mW (31.53)
     - 32.36 mW (32.42)
     - 35.55 mW (35.73)
     - 38.86 mW (39.07)
   * - Static IR drop
     - 0.072% (0.065%)
     - 0.075% (0.066%)
     - 0.107% (0.087%)
     - 0.091% (0.118%)
   * - Logic cells; registers
     - 39,125 (39,233); 10,746 (10,746)
     - the base's
     - the base's netlist
     - 42,543 (42,424); 11,962 (11,962)
   * - Placed cells; cell area
     - 53,952 (54,021); 1,105,127 um2 (1,103,631)
     - the base's
     - 54,612 (54,261); 1,103,302 um2 (1,103,636)
     - 58,437 (58,630); 1,213,471 um2 (1,214,677)
   * - Decoupling cells, share of the free sites
     - 89,276, 94.14% (89,609, 94.31%)
     - the base's
     - 89,486, 93.99% (89,461, 94.09%)
     - 92,958, 93.84% (92,922, 93.82%)
   * - Final DEF SHA-256
     - 10d826a3e540 (c3e46cfda6cd)
     - the base's
     - 426d4c3819e7 (6e7a91e8a2ea)
     - 56be7b6ebe54 (56836b09bc4e)

The register count is unchanged and synthesis gave 108 fewer logic cells at 48, which
was not traced: the change feeds four resets from another net, and the synthesizer maps
the reset trees and the logic around them anew. The grade's setup slack rose by 127 ps with
its new placement and tree; its read clocks lead by 0.223 to 0.426 ns, the row table's
through its own buffer. The ECO round touched nothing at 115 MHz (run record *Timing
ECO to 115 MHz*).

The own checks passed on every database: scan shift through all ten chains (the base's
and the grade's core chains 1,311 and 1,312 flops long), the four-state reset simulation
of each netlist after each reset, utilization (59.26% of the core in the base, 59.20% in
the grade, 59.51% in the derivative), clock skew and insertion delay at each corner,
and TopMetal2 spacing. The derivative's core chains are 1,463 and 1,464 flops long, and its floorplan check passed.

Limits by path class
--------------------

``make timing-summary`` timed each final layout at the slow corner on sign-off's
parasitics without OCV (``flow/clock_limit.tcl``):

.. list-table:: Worst slack of the core clock by path class, release 1.5
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Class
     - Base, 9.0909 ns
     - 115 MHz, 8.6957 ns
     - Grade, 7.6923 ns
     - Derivative, 9.0909 ns
   * - SRAM read
     - +1.403 ns, zero at 7.688 ns
     - +1.008 ns
     - +0.251 ns, zero at 7.441 ns, 4 ends within 0.3 ns
     - +1.355 ns, zero at 7.736 ns
   * - Row-step loop
     - +1.931 ns
     - +1.536 ns
     - +0.606 ns
     - +1.615 ns
   * - Other logic
     - +1.763 ns
     - +1.368 ns
     - +0.802 ns
     - +1.602 ns
   * - Port budget
     - +2.061 ns
     - +1.863 ns
     - +1.246 ns
     - +1.823 ns

The pixel buffer's SRAM read binds first in every database. The grade's other logic is
now +0.802 ns (``u_imager.state[1]`` to an accumulator), where release 1.4's report gave
+0.001 ns on a path of the register block. In every database the report's lowest class
reads 0.025 to 0.027 ns under sign-off's worst setup slack (base +1.403 ns against
+1.429 ns, grade +0.251 ns against +0.276 ns), though it times without OCV and should
read no lower. The difference was not traced, and the path tables of *Worst paths of
each database* are those of release 1.3.

Notes of the sign-off runs
--------------------------

The runs printed the notes of release 1.4 (run record *Release 1.4*, section Notes of
the sign-off runs) with these differences:

* Mutants: 30 of 30 caught over all modules and 19 of 20 in the control logic in every
  database, the one survivor being the control mutant of every release
  (``u_solver.step_count[1]`` inverted, equivalent at N = 48). The survivor of release
  1.4's draw, ``u_solver.emit_sampled`` never reset, is caught by the bench case added
  after that build.
* Bench: ``the runs took 45 s in all`` for the base and the grade, 64 s for the
  derivative, each with other runs on the machine.
* RTL comparison: 41 of 34,395 compare points rest on random cycles at 48 (48 of 34,395
  in release 1.4), 47 of 38,043 at 64.
* The 115 MHz revision's frozen row, tried again with signoff 1.6d: "frozen.start is the
  final layout itself", unchanged (``signoff/pending``).

Not run on these layouts: the release bars (``signoff run --release``). Not traced: the
108 fewer logic cells at 48 and 119 more at 64, the IR figures' moves (base 0.065% to
0.072%, derivative 0.118% to 0.091%, with the grid unchanged), and the gap between
``make timing-summary`` and sign-off above.
