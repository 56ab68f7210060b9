Solver timing at synthesis
==========================

The whole-block synthesis at N = 48 (the first synthesis, commit 15f1e85) missed the core
clock by up to 1.30 ns, all in the solver lanes::

  Endpoint u_solver.g_lane[7].u_lane.pre_limit[13]$_DFFE_PP0P_/D, slack -1.2988
  Startpoint u_solver.g_lane[7].u_lane.g_column[1].column_used$_DFFE_PP0P_/CLK
  ...
  Endpoint u_solver.g_lane[6].u_lane.g_column[0].column_potential[10]$_DFF_PP0_/D, slack -1.2895

Diagnosis. A priority pick of the next tree column fed a ripple adder that wrote every
column's potential in one cycle, and the compare limit subtracted three terms after a
column read multiplexer.

Fix (commit 86a65fd). The next tree
column is picked a cycle ahead from registers, the column read is registered a cycle
before the bank word arrives, the fix-up reuses the row-step adders as three-input sums,
the row potential is subtracted last in two halves, and the bank row address loads
straight from the merge register. The row-step schedule and the tie rules did not change,
and phase end grew from 2s + 2 to 2s + 3 cycles.

================================  ==========  ==========
Solver alone, 6.5 ns, N = 48      Before      After
================================  ==========  ==========
Worst logic slack                 -1.364 ns   +0.138 ns
Worst SRAM read slack             -0.251 ns   -0.251 ns
Cells                             20,786      19,613
Registers                         4,841       5,248
================================  ==========  ==========

The 6.5 ns figures are a synthesis aim that leaves about 2 ns for wires, not the clock. The
SRAM read into its pin register cannot be shortened in logic and has 2.3 ns to spare at
9.09 ns. The unit bench matched the model pair for pair on 900 instances after the change.
