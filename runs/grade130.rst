The 130 MHz grade
=================

The grade is the frozen design laid out again at a core period of 7.6923 ns from the
base's netlist, floorplan, pins and power grid (plan: run record *Plan of the 130 MHz
grade*). This record holds the runs that decided its flow, failed ones included, with
the paths, the diagnosis, the fix and the figures before and after. The release build's
figures are in the run record *Release 1.1*.

Stage by stage
--------------

Figures are the flow's own timing report at each stage (slow corner for setup, fast for
hold, both corners loaded; ideal clocks before the tree), from the grade's first build at
commit e51965b and, for the base, its build at the same commit.

.. list-table:: Slack by stage, base at 9.0909 ns and grade at 7.6923 ns
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Base setup
     - Grade setup
     - Base hold
     - Grade hold
   * - Repair and detailed placement
     - +1.575 ns
     - +0.177 ns
     - -0.623 ns
     - -0.644 ns
   * - Clock tree with setup and hold repair
     - +1.300 ns
     - +0.269 ns
     - +0.100 ns
     - +0.100 ns
   * - Routed, extracted
     - +1.336 ns
     - +0.285 ns
     - +0.087 ns
     - +0.086 ns

The grade was judged at placement (timing met before the tree, with 0.18 ns to spare)
and after the tree (met with 0.27 ns, hold at its 0.1 ns margin) before it was routed.
Routing kept the slack. Hold before the tree is the ideal-clock figure that the tree's
hold repair closes in both layouts.

Clock-tree runs
---------------

The rule of the grade hangs each read port's clock pin on a tree net that reaches it a
lead of 0.2 ns ahead of the earliest register that captures its data, at the slow corner
(``flow/macro_read_clock.tcl``). Three forms of it were run on the grade's placement; each
was read from the clock-tree log, which gives every pin's net, lead and slew.

.. list-table:: Clock-tree runs of the grade
   :header-rows: 1
   :widths: 8 32 30 30

   * - Run
     - Candidate nets
     - Outcome
     - Diagnosis and fix
   * - 1
     - every net of the tree with room under the fanout limit, distance counted from its
       driver
     - stopped: after six rounds both pixel buffer ``B_CLK`` pins had found no net within
       the slew bound; the rounds tried branches up to 2,030 um long with slews up to
       1.59 ns, and the twelve pins kept lay 70 to 857 um from their nets' drivers
     - a tree net's driver can lie far from its wires: the nearest upper-level nets were
       chosen by driver distance, and the branch to the pin ran across the die. Count
       distance from the net's nearest pin, and look only within 250 um of the macro pin
   * - 2
     - nets with a pin within 250 um of the macro clock pin
     - stopped: 12 of 14 pins hung at once (leads 0.22 to 0.42 ns, slews 0.09 to
       0.37 ns), but both pixel buffer ``B_CLK`` pins went on one net, whose edge then
       rose to 0.53 and 0.59 ns; with that net barred to both, no other net within reach
       was early enough
     - two macro clock pins on one branch overload it. One macro pin per net
   * - 3
     - as run 2, one macro pin per net
     - all 14 read ports hung, 13 at the first choice and the high pixel buffer at the
       second; leads 0.162 to 0.437 ns, slews 0.088 to 0.365 ns; the two write-only
       camera-side pins by the base's rule
     - kept (commit e51965b)

First whole sign-off
--------------------

The whole sign-off of the first routed grade (commit ad78297's configuration on the
layout of commit e51965b, 8 jobs) ended SIGNOFF FAIL with 28 checks passed::

  FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/Metal1: 1 in routing/violations.txt: net4827 at 738.870 377.020 um
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for ora_top-grade130: run once with --record, and commit it

Every timing, power and layout check passed: setup +0.285 ns at 7.6923 ns, hold
+0.080 ns, power 35.18 mW in the workload at 7.6923 ns, DRC (all rules) and LVS clean.
The worst setup path was still an SRAM read, the high pixel buffer's ``B_DOUT[1]`` into
``u_pixel_buffer.beat_data[33]``, now with the macro clocked 1.574 ns (late, with OCV)
against 1.576 ns at the capturing register (early, with OCV), where the base had 1.988
against 1.673 ns.

Diagnosis of the routing error. ``net4827`` reaches the ``A1`` pin of ``_51675_``
(``sg13g2_a22oi_1``, turned R180) with a via on the pin's horizontal bar at x = 738.76 um
and then runs Metal1 down along x = 738.76 um to the next cell. That wire's right edge lies
0.06 um from the pin's vertical bar (x 738.90 to 739.06 um), a gap below the Metal1
spacing, and the router's patch filled it only from y = 376.86 to 377.335 um, not over the
whole run. The router's own check after routing counted no error there; sign-off's routing
check did, and the kit's DRC on the GDS did not.

Fix. A route repair stage on the routed database (``grade/route_repair.tcl``) frees the
wires of each net in ``grade/route_repair.txt`` and routes them again around the rest,
which stays as it is; it stops on a net that the database does not hold. With
``net4827`` listed, the net was routed without the run beside the pin (0 router errors,
0 antenna errors, slack unchanged at +0.285 ns and +0.086 ns by the flow's extraction),
and sign-off's routing check on that layout passed 6 of 6 (``--only routing``, its own
output folder). The grade's sign-off judges the repaired layout.

Release build
-------------

The release build of commit 6a25eca (run record *Release 1.1*) built the grade from a
clean checkout: the grade's routed DEF came out byte for byte as in the first build
(SHA-256 beginning c9bac4e59a75), the route repair gave final DEF 668fe0b80843, and the
whole sign-off passed 29 checks with the figures of the first run (setup +0.285 ns at
7.6923 ns, hold +0.080 ns; the repair left timing unchanged) and its routing check clean.

Attempts
--------

130 MHz was met by the first layout of the plan; no further attempt was needed. The
grade's remaining margin is the pixel buffer's read (+0.277 ns on sign-off's parasitics
without OCV, zero near 7.415 ns), whose launch the tree now sets 0.159 ns ahead of its
capturing registers; other logic follows at +0.639 ns.
