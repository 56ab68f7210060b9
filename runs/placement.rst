Placement at the chosen assignment size
=======================================

The flow ran from synthesis through detailed placement at ``ASSIGN_SIZE`` 48, from
commit 8474b56 (the floorplan check fix) with the RTL of commit ba3d1a6, at the slow corner
with scan flops, clock gates, 5% derates and the SDC's 3% setup uncertainty.

=======================  ===================================================
Figure                   Value
=======================  ===================================================
Die                      2,262.6 x 1,616.0 um, ratio 1.4001
Starting utilization     55.95% by the floorplan check
Placed utilization       57.29% over the core, macros included
Bank row                 one row, pitch 273.7 um, gaps 36.9 um
Placed setup WNS         +1.502 ns, TNS 0
=======================  ===================================================

The target was a placed WNS no worse than -0.45 ns, 5% of the period. It is met with
1.5 ns to spare, so no RTL change was needed for placement.

What failed. The floorplan check first reported the core inset as 246.7 um and every bank
outside the core. At N = 48 the bank gaps are narrower than two 20 um halos, so no row
survives under the bank row and the box of the remaining rows no longer showed the core.
The floorplan stage now writes the outline with whole rows before the macros cut them,
and the check reads the core from it. Afterwards the insets read 35.00 um on every side.

Layout. The picture of the placed design shows lanes 0 to 2 pulled 500 to 900 um east
towards the merge, while their bank-side registers stay at the bank pins. Timing is met
this way, so no region guides were added.
