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

The spacing error, read again (release 1.2)
-------------------------------------------

The diagnosis above missed a second patch. On the grade's routed DEF the net's Metal1
runs down at x 738.68 to 738.84 um, 0.06 um beside the pin's vertical bar, and crosses the
bar's foot at y 376.52 to 376.68 um. Wire and bar enclose a slot 0.06 um wide from y 376.68
to 377.36 um, and the router fills all of it: one patch from 376.68 to 376.86 um, the one
named above from 376.86 to 377.335 um, and the via's Metal1 pad from 377.335 to
377.545 um. The merged Metal1 of the GDS is one polygon there, with no gap, which is why
the kit's DRC passed, and the router's own check on the database and on the DEF read
back counts 0 errors on the whole die.

The marker depends on the grid that a check of the detailed router cuts the die into. An
OpenROAD session that reads the DEF and runs the router's check over a box around the
pin reports the same Metal1 spacing on ``net4827`` with the gcell grid reset to 3.0, 3.6,
4.157, 5.285, 6.0 or 6.571 um from the die's origin, and nothing at 4.8, 7.2 (the DEF's
own grid, at twelve shifts), 8.4, 10 or 14.4 um, or at 4.157 um shifted by 0.5 to 3.5 um.
With the two patches removed it reports the error at every grid. Over the whole die the
same session gives 63 markers at 7.2 um, 379 at 4.157 um and 243 at 5.285 um, all on
single nets, and ``net4827`` is the only one common to the last two. The error is
therefore no fault of the layout: a patched slot between a wire and its own pin reads as
a spacing error on some grids.

Fix at the cause. The grade and the derivative now keep their detailed routes off
Metal1 (``detail_route_bottom_layer Metal2`` in their settings; the base keeps Metal1,
so its route is unchanged). Metal1 then holds only the vias onto the cells' pins, and no
wire can run beside its own pin there. On copies of the grade's and the derivative's
clock-tree databases, routed with the setting:

.. list-table:: Routes with and without Metal1
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Layout
     - Final DEF
     - Setup (flow)
     - Hold (flow)
     - Sign-off routing
   * - Grade, Metal1 allowed
     - c9bac4e59a75
     - +0.285 ns
     - +0.086 ns
     - 5 of 6, ``net4827``
   * - Grade, from Metal2
     - 36fc5f2b0acb
     - +0.282 ns
     - +0.082 ns
     - 6 of 6
   * - Derivative, from Metal2
     - edbf2c9bae40
     - +1.285 ns
     - +0.090 ns
     - 6 of 6

Metal1 routing of the grade went from 86,658 um to none, with 0 router errors and 0
antenna faults. The route repair stage no longer reads a list: ``flow/route_repair.tcl``
runs the router's check on the routed database, frees and reroutes the nets that its
markers name, checks again, and stops when an error or an antenna fault is left. On the
grade's routed database it found no error and passed the layout unchanged; with the two
patches of ``net4827`` removed it found the net, rerouted it and left no error (sign-off's
routing check then passed 6 of 6); with a VSS Metal1 stripe planted over ``A1`` of
``_51675_`` it found 2 errors on 1 net, rerouted it, found 2 left and stopped with
"route repair: errors are left". The stage cannot find a marker of the kind above, since
the router's check is right about that layout. Sign-off's routing check stands as the
judge of the final layout.

Attempts
--------

130 MHz was met by the first layout of the plan; no further attempt was needed. The
grade's remaining margin is the pixel buffer's read (+0.277 ns on sign-off's parasitics
without OCV, zero near 7.415 ns), whose launch the tree now sets 0.159 ns ahead of its
capturing registers; other logic follows at +0.639 ns.
