Hold in scan shift
==================

Until release 1.2 every layout stage and the timing ECO read the functional constraints
alone, which hold ``scan_en`` and ``scan_mode`` at 0, and sign-off's worst hold of the
base, +0.077 ns at the fast corner, was in ``shift`` (*Design review*, H2). This record
holds what the runs showed about the paths that only shift times, the check that each
stage now makes, and its planted fault. The figures of each database in the release
build are in the run record *Release 1.3*.

Which paths only shift times
----------------------------

Reading the release-1.2 layouts with both modes loaded (``flow/modes.tcl``: the
functional scenes at the slow and fast corners and a shift scene at the fast corner):

* The scan inputs' hold is timed in ``func`` too. With ``scan_en`` held at 0 the layout
  tool still times the hold check of every scan flop's scan-data pin, so the links from
  one register's output to the next register's scan input were repaired with the
  functional paths in every release: after the tree, both modes read +0.100 ns at those
  ends.
* What ``func`` does not time are the reset ports' removal checks: the functional
  constraints cut hold from the reset ports, and in ``shift`` ``scan_mode`` bypasses the
  reset synchronizers, so each port reaches the reset pins of its synchronizer stages
  through its input buffer alone. These were the worst shift ends of every database,
  and sign-off's +0.077 ns of the base is the removal check of ``rst_ring_n`` at
  ``u_ring_reset.stage2``.

.. list-table:: Worst hold at the fast corner of the release-1.2 layouts, read with both modes
   :header-rows: 1
   :widths: 22 18 15 15 30

   * - Database and step
     - Wires
     - ``func``
     - ``shift``
     - Worst ``shift`` end
   * - Base, clock tree
     - placement estimates
     - +0.1000 ns
     - +0.0776 ns
     - ``u_ring_reset.stage1`` removal
   * - Base, routed
     - router's extraction
     - +0.0870 ns
     - +0.0705 ns
     - ``u_ring_reset.stage2`` removal
   * - Grade, clock tree
     - placement estimates
     - +0.0894 ns
     - +0.0811 ns
     - ``u_ring_reset.stage1`` removal
   * - Grade, routed and repaired
     - router's extraction
     - +0.0822 ns
     - +0.0696 ns
     - ``u_ring_reset.stage1`` removal
   * - Derivative, clock tree
     - placement estimates
     - +0.1001 ns
     - +0.1000 ns
     - at the margin
   * - Derivative, routed and repaired
     - router's extraction
     - +0.0903 ns
     - +0.0878 ns
     - ``u_core_reset.stage1`` removal

(The databases of the release-1.2 build of commit 1a0da7b, read by a scratch script
with the check of this release's ``flow/modes.tcl``.) The grade's clock-tree figure in
``func`` (a scan input of the occupancy map at +0.089 ns) also shows that the old
stage's detailed placement, after the repair, could leave hold below the margin unseen.

The check of each stage
-----------------------

From the clock tree on, each stage reads both modes (``read_modes``), so that every
repair of hold works on the three scenes at once. After its repair and legalization the
stage re-estimates the wires, repairs again where either mode is short of its margin
(up to two more rounds, ``settle_hold_modes``), and then checks both modes at the fast
corner against the margin (``check_hold_modes``), stopping with an error and the ends
under the margin if either is short by 0.5 ps or more. Each check is a row of the
stage's ``hold_modes.tsv``, gathered by ``make hold-summary``:

* the clock tree stage, placement estimates, margin 0.1 ns;
* the route stage on its global routes, margin 0.1 ns, and on its extraction at the end,
  margin 0.03 ns;
* the route repair stage of the grade and the derivative, on its extraction, 0.03 ns;
* each ECO round, on its global routes after the repair and on its extraction at the
  end, 0.03 ns.

In the base's first build with the check (commit fb85dd8), the tree stage's hold repair
found 1,502 ends and inserted 1,675 hold buffers, against 1,499 and 1,607 in release 1.2
on the same placement; the shift scene's ends were the reset removal checks, which then
met the 0.1 ns margin with the rest.

Planted fault
-------------

``make hold-check-selftest`` (``flow/hold_fault.tcl``, also a step of ``make ci`` and of
``make checks-selftest``) reads the clock tree stage's database, takes the scan link
that the hold repair padded with buffers whose hold lies nearest the margin, joins its
scan input straight to the previous register's output past those buffers, and runs the
stages' check. It passes only if the check stops and its error names ``shift``. On the
base of commit fb85dd8:

::

  hold fault: scan link u_solver.g_lane\[1\].u_lane.g_column\[4\].column_potential\[4\]$_DFF_PP0_/Q
    -> u_solver.g_lane\[1\].u_lane.g_column\[2\].column_used$_DFFE_PP0P_/SCD through 1 buffers
    (hold14243), hold 0.1014 ns before
  Error: hold: planted fault on ...column_used$_DFFE_PP0P_/SCD: hold at the fast corner under
    the floor of 0.1 ns after repair: func 0.0701 ns, shift 0.0701 ns

Both modes fail, since ``func`` times the scan inputs too (above); the self-test requires
the ``shift`` figure in the error, so a shift scene that lost the scan paths would fail
it.
