Trial of the ECO stage at 7.0 ns
================================

The 115 MHz round touched no instance, so the repair, the locking of unchanged cells, the
incremental route, the record's counts and the budget check of the ECO stage had never
run on a change. ``make eco-trial`` runs one round of the same scripts on the routed base
in ``build/eco_trial`` at a core period where the base misses setup on paths that
sizing, buffering and moves can reach. The trial is not a revision: it is neither signed
off nor handed over. It ran at commit 3fa6c9f on the base of the RTL of commit e527ed4,
with parasitics extracted from the start, since no sign-off parasitics of that base
existed yet.

Choice of the period
--------------------

Every SRAM read is captured straight into a register, so the worst paths at any period
are a macro's clock-to-output, about 6.9 ns at the slow corner for the two-port macros,
and the skew of the capturing register. No ECO shortens those. The pixel buffer's
captures are the first to miss, at about 7.6 ns. Paths that start at a register come
about 0.5 ns later. At 7.0 ns the start of the round listed::

  setup ends missing              start
  after a macro            203 (-0.755)
  after logic               20 (-0.256)

The 20 logic ends are the solver's state and walk-column registers behind the lane
minimum (worst -0.256 ns), the imager's column totals behind the row-sum adders
(-0.243 ns) and one ring read-data register (-0.081 ns).

First attempts and their fix
----------------------------

The first two trial rounds, at 5.8 ns and 7.0 ns, changed nothing. The router's repair
goes by the worst end, which is an SRAM capture out of reach, and on the parasitics
read from a file it cannot estimate the wires of the cells it would change, so it made
no move at all. A repair tried by hand at 5.9 ns on estimated wires sized 1,479 cells
down beside the failing paths and touched 2,148 instances, close to the whole budget. The round now
measures the start and the end on extracted wires, repairs on wires estimated from the
incremental global routes, lets the repair close the ends within its reach although
the worst end is out of reach, and sizes no cell down.

Result
------

The round's record::

  timing (ns)             start  repaired   routed
  setup WNS              -0.755    -0.764   -0.756
  setup TNS            -100.727   -99.201  -98.284
  hold WNS                0.087     0.085    0.087

  setup ends missing              start           routed
  after a macro            203 (-0.755)     203 (-0.756)
  after logic               20 (-0.256)                0

  instances            this round  since base
  added                       235         235
  resized                     126         126
  moved                         0           0
  touched                     361         361

  budget              2176 instances, 4% of the base's 54413
  budget used         0.66%
  nets rerouted       649
  DRC after reroute   0
  antenna faults      0
  run time            19 s (read 5, repair 4, place 0, route 2, timing 2)
  frozen cells        unchanged

.. list-table:: Failing logic ends before and after the round, routed and extracted
   :header-rows: 1
   :widths: 50 25 25

   * - End (worst path's start)
     - Before (ns)
     - After (ns)
   * - ``u_solver.state[2]`` (lane 2 ``minimum_distance[0]``)
     - -0.256
     - +0.229
   * - ``u_solver.state[0]`` to ``state[3]``, the other three bits
     - -0.251 to -0.246
     - +0.236 to +0.242
   * - ``u_imager.g_column[20].total[15]`` (``s2_head_sum[0]``)
     - -0.243
     - +0.400
   * - ``u_solver.walk_column[0]`` to ``[5]``
     - -0.134 to -0.044
     - +0.355 to +0.431
   * - ``u_imager`` column totals of columns 16 and 18 to 23
     - -0.134 to -0.009
     - +0.320 to +0.634
   * - ``u_regs.response_rdata[20]``
     - -0.081
     - +0.619

All 20 logic ends met after the reroute, and the 203 SRAM captures stayed as they were,
within 1 ps. The round added 235 buffers and sized 126 cells up, moved no placed cell,
and left every register, clock cell and macro as it was. The incremental route freed
and rerouted 649 nets with no router DRC marker and no antenna fault. The equivalence
proof of the round's netlist against the RTL passed (6 s). The whole trial, with the
GDS merge and the proof, took 31 s.

Budget check
------------

``make eco-trial`` then runs the round's record again on a copy with a budget of 0.5%,
which is 272 instances, below the round's 361. It failed as it must::

  FAIL: 361 instances touched since the base, over the budget of 272

What was not checked. The trial's layout was not run through sign-off, and its timing
is the router's own extraction.
