The 64-site derivative
======================

The derivative ``ora_top-n64`` is the frozen RTL at ``ASSIGN_SIZE`` 64, built from its
own design file (``design-n64.json``, which defines ``ORA_ASSIGN_SIZE`` as 64) in its own
folder ``build/n64`` with the flow's rules and its own outline. This record holds the runs
that decided its netlist, outline and layout. The release build's figures are in the run
record *Release 1.2*.

Synthesis at 64
---------------

Synthesis of the derivative's design file gave 42,437 logic cells (the project's count,
``flow/count_cells.py``, without buffers and ties), against 43,406 at the first synthesis
of N = 64 (run record *First synthesis and the assignment size*) and 39,235 for the base.
The difference to the first synthesis comes from the changes since then (the solver's
restructuring, kept registers, the L1 arrays). Sign-off's size check read the same
netlist as 42,437 logic cells of the 88,000 that the limits allow (45,274 synthesized
cells with buffers). Registers grow from 10,712 to 11,928 and clock gates from 453 to
549, the per-column state of the lanes that grows with N.

The base's netlist kept its hash through the change that lets the size come from the
design file: ``build/flow/synth/ora_top.synth.v`` has SHA-256 beginning 62910a4cd0d9
before and after (finding D2).

Outline
-------

The floorplan stage sized the outline by the base's rule on the derivative's netlist
with its scan flops in place: instance area (cells and macros) over 0.56, a 1.4:1 die
and a 35 um inset, rounded up to whole rows and sites. The figures were then fixed in
``flow/config.tcl`` before the first route and not changed after.

.. list-table:: Outline of the derivative beside the base's
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Derivative
   * - Rows of sites
     - 411 of 4,590
     - 421 of 4,700
   * - Die (um)
     - 2,273.2 x 1,623.58
     - 2,326.00 x 1,661.38
   * - Die ratio
     - 1.4001
     - 1.4000
   * - Die area (um2)
     - 3,690,722
     - 3,864,370
   * - Starting utilization, own floorplan check
     - 55.8%
     - 55.92%
   * - Bank pitch and gap (um)
     - 275.2 and 38.4
     - 282.7 and 45.9

The floorplan check (``make n64-check-floorplan``) passed every item on the placed
design: ratio, insets, utilization, macro orientation and halos, soft blockages, pin
sides, layers and the ten chains (eight core chains of 1,459 flops, camera 141, ring
115). The macros stand where the base's rule puts them on the wider core: the eight banks
along the south edge with wider gaps, the pixel pair at the west edge around the pixel
channel, the site tables and the row table along the north edge, and the move buffer at
the east edge.

Pins follow the base's floorplan (finding D4): each signal pin keeps the base's edge,
layer and size, and its distance along the edge from the die's lower left corner and its
depth from the edge. The floorplan script checks every pin against the derivative's own
pin region of its edge and fails when one falls outside. All 152 signal pins fell inside
(west 53, north 65, east 34), and ``pin_order.py compare --order-only`` found the same
154 pins, edges, order, layers and sizes as the base's final DEF.

Stage by stage
--------------

The figures are the flow's own timing report of each stage at 110 MHz (slow corner for
setup, fast for hold; ideal clocks before the tree), from the first build of the layout
scripts of commit 9a1e531.

.. list-table:: Slack by stage at 9.0909 ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup
     - Hold
     - Base setup
   * - Repair and detailed placement
     - +1.573 ns
     - -0.615 ns
     - +1.575 ns
   * - Clock tree with setup and hold repair
     - +1.329 ns
     - +0.100 ns
     - +1.300 ns
   * - Routed, extracted
     - +1.280 ns
     - +0.093 ns
     - +1.336 ns

The derivative was judged at placement (met with 1.57 ns to spare) and after the tree
(1.33 ns, hold at its 0.1 ns margin). Global routing left 2 gcell edges over the adjusted
capacity by 2 tracks, all with free tracks (the base: 3), and detailed routing ended with
0 router violations and 0 antenna faults, in 16 s of routing on 8 threads. Nothing
failed, so no path class needed a fix.

First whole sign-off
--------------------

The first whole run of ``signoff/ora_top-n64.toml`` judged the routed layout (before any
route repair stage) with its own output folder (``-D layout=build/n64/final``,
``-j 6``, 37 minutes). Every check passed but ``record``, which wants a row in
``runs/signoff.csv`` from a run with ``--record`` (the release build gives it):

::

   PASS  rtl          7 of 7 items passed, 592 s
   PASS  routing      6 of 6 items passed, 1664 s
   PASS  mutants      2 of 2 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 2253 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ora_top-n64 (not signed off): 29 passed; failed: record

Figures: setup +1.309 ns and hold +0.086 ns (both modes within 0.001 ns), shift setup
+16.010 ns, power 38.98 mW in the workload, IR drop 0.050%, clock skew 0.278 ns and clock
slew 82 ps (sign-off's clocks check), 58,455 placed cells, 0 DRC markers, LVS clean,
coverage 100% of lines and branches, mutants 100% and 95% in control logic. The bench
gave a worst full 64 x 64 solve of 28,051 cycles (limit 36,000) and an intake of 3.9983
pixels a cycle (limit 3.99). Sign-off's rtl check compared the 64-site netlist with the
RTL read at 64 (finding D2): 37,941 compare points, 41 of them on random cycles as in
the base.

The own checks passed on the same database: scan shift through all ten chains, the
four-state reset simulation of the final netlist (camera, core and ring resets), 59.26%
utilization over the core, the clock table at three corners, and no TopMetal2 shape.

.. list-table:: Own clock check, slow corner
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Sinks
     - Macros
     - Min (ns)
     - Max (ns)
     - Skew (ns)
     - Register skew (ns)
   * - ``clk_core``
     - 11,686
     - 14
     - 0.999
     - 1.439
     - 0.440
     - 0.334
   * - ``clk_cam``
     - 143
     - 2
     - 0.366
     - 0.375
     - 0.009
     - 0.009
   * - ``clk_ring``
     - 115
     - 0
     - 0.371
     - 0.375
     - 0.004
     - 0.004

Core clock limit by class
-------------------------

``flow/clock_limit.tcl`` on the layout and sign-off's slow parasitics, without OCV:

.. list-table:: What limits the derivative's core clock
   :header-rows: 1
   :widths: 22 14 20 44

   * - Class
     - Worst slack
     - Zero at
     - Worst path
   * - SRAM read
     - +1.285 ns
     - 7.806 ns
     - the low pixel buffer's ``B_DOUT[11]`` into ``u_pixel_buffer.beat_data[11]``
   * - Row-step loop (37 ends)
     - +1.378 ns
     - 7.713 ns
     - ``minimum_distance[2]`` of lane 0 into ``u_solver.walk_column[0]``
   * - Other logic
     - +1.359 ns
     - 7.732 ns
     - ``u_regs.access_address[3]`` into ``u_regs.response_rdata[17]``
   * - Port budget
     - +1.630 ns
     - budget scales
     - ``mv_ready`` into ``u_move_emitter.mv_data[21]``

The row-step loop, whose column-to-row lookup grows from 48 to 64 ways, lost 0.28 ns
against the base (+1.659 ns) and now sits beside the SRAM read, 0.09 ns above it. The
worst hold paths are the camera side's write data into the high pixel buffer (+0.086 ns,
behind a hold buffer) and the row table's write data (+0.088 ns).

Routes off Metal1 and the release build
---------------------------------------

After the first whole run, the derivative took the grade's routing setting
(``detail_route_bottom_layer Metal2``, run record *The 130 MHz grade*, section The
spacing error, read again) and the route repair stage. Its layout then routed with 0
router markers, the repair stage's check found no error, and the flow's slack was
+1.285 ns setup and +0.090 ns hold (final DEF edbf2c9bae40). The release build of commit
1a0da7b rebuilt that DEF byte for byte and signed it off: SIGNOFF PASS with 29 checks,
setup +1.324 ns, hold +0.082 ns, no Metal1 wire (run record *Release 1.2*). The core
clock's limits by class on that layout are in run record *Worst paths of each database*.
