First synthesis and the assignment size
=======================================

The whole block was synthesized at the slow corner (1.08 V, 125 C) at each allowed
assignment size, from the RTL of commit 15f1e85, with registers kept as written and the
instantiated clock gates kept. The counts are those of the project's own cell count
(flow/count_cells.py), where logic cells are all cells less macros, buffers and ties.

======  ===========  =========  ===========  ========  =====================
N       logic cells  registers  clock gates  buffers   worst synthesis slack
======  ===========  =========  ===========  ========  =====================
48      39,150       10,227     421          2,421     -1.30 ns
56      42,363       11,259     469          2,660     -1.06 ns
64      43,406       11,867     517          2,772     -1.20 ns
======  ===========  =========  ===========  ========  =====================

Every size lies above the planned 31,000 logic cells, so ``ASSIGN_SIZE`` is set to 48,
which comes nearest. The size target stays open in the pending list with this figure.

Cause. The solver alone takes about 20,400 cells at N = 48 and 22,500 at N = 64 (trial
synthesis of the unit), most of it in the per-column registers and the lanes' read
multiplexers, which change little with N because each lane keeps its compare, minimum
and fill logic whatever its column count. The two 1,024-bit maps with two row-read ports
each take about 5,600 cells apiece, which the plan's estimate did not count.

The worst synthesis paths end on the lanes' column potential and distance-limit
registers. They are the first RTL timing work.
