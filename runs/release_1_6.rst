Release 1.6
===========

Release 1.6 changes the RTL after freeze to mend a fault in the ring crossing: a ring
reset could turn a read that waits for the core into a write (*Design review*, S4). Every
database is laid out and signed off again from the mended netlist, in one build. The
constraints, floorplans, outlines, macro places, power grids and flow scripts are those of
release 1.5.

The fault
---------

The ring node hands an access to the core as a toggle (``request_toggle``) with held
registers for the write flag, address and data. ``request_write`` had no reset and loaded
at every head for this node that the node accepted. Whether a head is accepted depends on
``access_state``, which the ring reset clears at once, and on ``core_active``, which it
does not clear. So while ``rst_ring_n`` was low, a write head for this node found the node
idle and set ``request_write``, even with a read already passed into the core's
synchronizer. The core takes the request at its first edge after the third stage sees the
toggle. When that edge came just after the reset fell and the core's copy of the ring
reset (``u_ring_in_core``) resolved its first sample one edge late, the core took the
read's address with the write flag, and its execute edge still saw the ring active: the
read packet's flits 2 and 3 were written to the THRESHOLD word or configuration register
that the read addressed.

The node now notes the command at the head in ``capture_write``, which the ring reset
clears, and ``request_write`` takes it with flit 3, at the edge that flips the toggle.
That edge, like the loads of the address and data, needs the flit counter and packet
mode, which the ring reset holds cleared, and no head is accepted from the toggle until
the core answers or the access is abandoned. So no register that the core takes loads in
reset or while the core may still take the request. The response registers
(``response_error``, ``response_rdata``) load only at the core's execute and
table-acknowledge edges, the node takes them only while it waits and once the
synchronized acknowledge equals its toggle, and the core holds its acknowledge at 0 while
its copy of the ring reset is low, so they needed no change. The mend adds one register
(10,747 at 48).

The test
--------

The fault needs a synchronizer that resolves late, which a zero-delay simulation never
does. The unit bench ``ring`` (``tests/unit/ring/``) builds ``ora_top`` with a model of
``ora_sync`` whose first stage keeps its old value for one edge when its input changed
less than 60 ps before the edge, and once with the RTL's own synchronizer. It drives the
block at its ports: it writes THRESHOLD words 0x1081 and 0x11C1, sends a read whose flits
2 and 3 differ from the stored value, places the fourth ``clk_core`` edge after the ring
edge that flips the toggle 40 ps after the next ring edge, and drops ``rst_ring_n`` 4 ps
before that ring edge, which samples the head of a write packet for this node. After the
reset it reads back both THRESHOLD words, every configuration register and the first row
of each map. It checks that the edges fell as planned and that the model resolved
``u_ring_in_core`` late at that edge, and fails otherwise.

.. list-table:: The bench ``ring`` before and after the mend
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - Outcome
   * - Before the mend (tree of commit a7959c4)
     - 8 of 14 runs pass. The six runs with the model at the planned edge order fail
       (THRESHOLD and WINDOW reads at 85, 90 and 95 MHz): ``FAIL: THRESHOLD (1081) reads
       c2d0ecd1, required 59e8c318`` and ``FAIL: WINDOW (0007) reads 0a051c03, required
       1f001f00``, the read packets' flits 2 and 3. The three runs with the RTL's
       synchronizer and the five with the core edge 644 ps after or 560 ps before the
       fall, or the fall a core period earlier, pass.
   * - Mended (commit 1743666)
     - 14 of 14 pass

The bench aims at one crossing and one moment. Its model resolves late by exactly one
edge and only within a fixed window, leaves the reset synchronizers as the RTL has them,
and sweeps no random phases. A configuration register written with its own reset value
would go unseen, and no run has a run in progress or ``scan_mode`` at 1. It takes about
40 s with its two builds.

Release build
-------------

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - Wall time
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS=--record`` at commit 1743666, from an empty build
       folder in a checkout of its own: flow of the base to GDS
     - about 1.5 min
     - Routed, 0 router markers; final DEF SHA-256 779f7e56d498
   * - then on cores 0 to 6: whole sign-off of the base (4 jobs) and its own checks
     - about 1 h 36 min
     - SIGNOFF PASS, 29 checks; own checks pass
   * - ECO round at 8.6957 ns with its equivalence proof, then the whole sign-off of the
       115 MHz revision and its own checks
     - about 1 h 45 min
     - Timing met (setup WNS +0.968 ns, TNS 0, hold +0.091 ns on the round's
       extraction), 0 instances touched, 0 nets rerouted, final DEF equal to the base's;
       SIGNOFF OPEN, 29 checks passed, frozen open; own checks pass
   * - beside them on cores 7 to 14: the grade's layout, whole sign-off, own checks and
       macro clock report
     - about 1 h 35 min
     - Route repair found no error; final DEF SHA-256 ccf038aebf59; SIGNOFF PASS, 29
       checks; own checks pass; every read clock 0.289 to 0.478 ns ahead, within its
       bounds
   * - then the derivative's layout, whole sign-off, own checks and floorplan check
     - about 1 h 52 min
     - The detail-place stage buffered ``rst_core_n`` again; route repair found no
       error; final DEF SHA-256 1fdf5bb8b9ff; SIGNOFF PASS, 29 checks; own checks and
       floorplan check pass
   * - ``make signoff`` in all
     - 3 h 29 min
     - exit status 0
   * - continuous integration, ``.ci/run`` on a fresh clone of commit 351bc6b (the
       mended RTL and the unit bench ``ring``), beside the ECO revision's and the
       derivative's sign-offs
     - 29 min 36 s
     - 15 passed, 0 failed; the unit bench ``ring`` passed its 14 runs in 38 s with its
       builds
   * - then ``make grade-plan``, ``make timing-summary``, ``make hold-summary``, the
       three pictures and ``make handoff`` in the same build folder
     - about 10 min
     - Limits by path class below; ``make handoff`` first failed because the pin tables
       of the integration notes were those of release 1.5 (the pin placer put 135 of
       the 152 signal pins at other places within their bands, on the same edges and
       layers), and passed once they were regenerated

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
(``signoff/pending``), tried again in this build with signoff 1.6d: "frozen.start is the
final layout itself". The round touched no instance and rerouted no net, so the
revision's final DEF is the base's.

Figures against release 1.5
---------------------------

.. list-table:: Sign-off figures, release 1.6 (release 1.5)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Base
     - 115 MHz revision
     - 130 MHz grade
     - 64-site derivative
   * - Setup slack, ``func``, slow corner
     - +1.387 ns (+1.429)
     - +0.992 ns (+1.034)
     - +0.394 ns (+0.276)
     - +1.434 ns (+1.382)
   * - Hold slack, fast corner, both modes
     - +0.083 ns (+0.081)
     - +0.083 ns (+0.081)
     - +0.068 ns (+0.076)
     - +0.077 ns (+0.087)
   * - Power in the workload run
     - 31.73 mW (31.47)
     - 32.63 mW (32.36)
     - 35.45 mW (35.55)
     - 39.57 mW (38.86)
   * - Static IR drop
     - 0.076% (0.072%)
     - 0.079% (0.075%)
     - 0.067% (0.107%)
     - 0.064% (0.091%)
   * - Logic cells; registers
     - 39,311 (39,125); 10,747 (10,746)
     - the base's
     - the base's netlist
     - 42,505 (42,543); 11,963 (11,962)
   * - Placed cells; cell area
     - 54,302 (53,952); 1,100,838 um2 (1,105,127)
     - the base's
     - 53,599 (54,612); 1,093,441 um2 (1,103,302)
     - 59,253 (58,437); 1,212,972 um2 (1,213,471)
   * - Decoupling cells, share of the free sites
     - 89,600, 94.14% (89,276, 94.14%)
     - the base's
     - 90,388, 94.25% (89,486, 93.99%)
     - 93,022, 93.77% (92,958, 93.84%)
   * - Final DEF SHA-256
     - 779f7e56d498 (10d826a3e540)
     - the base's
     - ccf038aebf59 (426d4c3819e7)
     - 1fdf5bb8b9ff (56be7b6ebe54)

The mend adds one register at each size. Synthesis gave 186 more logic cells at 48 and
38 fewer at 64, which was not traced beyond that: the synthesizer maps the ring node's
capture logic and the logic around it anew. The grade's setup slack rose by 118 ps with its
new placement and tree, and no read clock needed a buffer of its own this time; its read
clocks lead by 0.289 to 0.478 ns. The ECO round touched nothing at 115 MHz (run record
*Timing ECO to 115 MHz*).

The own checks passed on every database: scan shift through all ten chains (the base's
and the grade's core chains 1,311 and 1,312 flops long, the ring chain 116 with the new
register), the four-state reset simulation of each netlist after each reset,
utilization (59.13% of the core in the base, 58.92% in the grade, 59.50% in the
derivative), clock skew and insertion delay at each corner, and TopMetal2 spacing. The
derivative's core chains are 1,462 to 1,465 flops long, and its floorplan check passed.
The own clock check's spread of ``clk_core`` over the registers at the slow corner is
0.430 ns in the base (0.290 ns in release 1.5), 0.351 ns in the grade and 0.542 ns in the
derivative; sign-off's clocks check passed on each, with a skew figure of 0.244 ns,
0.254 ns and 0.279 ns.

Limits by path class
--------------------

``make timing-summary`` timed each final layout at the slow corner on sign-off's
parasitics without OCV (``flow/clock_limit.tcl``):

.. list-table:: Worst slack of the core clock by path class, release 1.6
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Class
     - Base, 9.0909 ns
     - 115 MHz, 8.6957 ns
     - Grade, 7.6923 ns
     - Derivative, 9.0909 ns
   * - SRAM read
     - +1.370 ns, zero at 7.720 ns
     - +0.975 ns
     - +0.382 ns, zero at 7.310 ns
     - +1.412 ns, zero at 7.679 ns
   * - Row-step loop
     - +1.558 ns
     - +1.163 ns
     - +0.653 ns
     - +1.955 ns
   * - Other logic
     - +1.348 ns, zero at 7.743 ns
     - +0.953 ns
     - +0.300 ns, zero at 7.393 ns, 1 end within 0.3 ns
     - +1.630 ns
   * - Port budget
     - +1.586 ns
     - +1.389 ns
     - +0.869 ns
     - +1.752 ns

In the base and the 115 MHz revision the worst class is now other logic
(``u_imager.s1_pixels[28]`` to ``u_imager.s2_head_sum[12]``), 22 ps under the pixel
buffer's SRAM read; in the grade it is a path of the register block
(``u_regs.access_address[4]`` to ``u_regs.response_rdata[29]``). The report's lowest
class reads 0.039 ns under sign-off's worst setup slack in the base and the revision,
0.094 ns in the grade and 0.022 ns in the derivative, though it times without OCV and
should read no lower. The difference was not traced, as in release 1.5.

Notes of the sign-off runs
--------------------------

The runs printed the notes of release 1.5 with these differences:

* Mutants: 30 of 30 caught over all modules and 19 of 20 in the control logic in every
  database, the one survivor being the control mutant of every release
  (``u_solver.step_count[1]`` inverted, equivalent at N = 48).
* Bench: ``the runs took 49 s in all`` for the base, 50 s for the revision, 48 s for the
  grade and 71 s for the derivative, each with other runs on the machine.
* RTL comparison: 50 of 34,398 compare points rest on random cycles at 48, 47 of 38,046
  at 64.
* The 115 MHz revision's frozen row, tried again with signoff 1.6d: unchanged.

Not run on these layouts: the release bars (``signoff run --release``). Not traced: the
logic-cell moves above, the IR figures' moves (grade 0.107% to 0.067%, derivative 0.091%
to 0.064%, with the grid unchanged), the rise of the base's own register skew, and the gap
between ``make timing-summary`` and sign-off.
