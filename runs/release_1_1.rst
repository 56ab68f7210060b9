Release 1.1
===========

Release 1.1 is commit 6a25eca. It adds the 130 MHz grade to the two databases of release
1.0 (the 110 MHz base and the 115 MHz revision), which stay as they were. It was built
once from a clean checkout of that commit with an empty build folder, on 14 cores of the
build machine, with these steps in order:

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - Wall time
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS=--record``: flow of the base to GDS
     - 1 min 27 s
     - Routed, 0 router markers; final DEF SHA-256 72449dc4481a, that of release 1.0
   * - then on cores 0 to 6: whole sign-off of the base (``signoff/ora_top.toml``, 4 jobs)
     - 50 min
     - SIGNOFF PASS, 29 checks
   * - own checks of the base
     - 2 min
     - All pass
   * - ECO round at 8.6957 ns with its equivalence proof
     - 22 s
     - Timing met, 0 instances touched, proof passed
   * - whole sign-off of the 115 MHz revision (``signoff/ora_top-eco115.toml``, 4 jobs)
     - 49 min
     - SIGNOFF OPEN, 29 checks passed, frozen open
   * - own checks of the revision
     - 2 min
     - All pass
   * - beside them on cores 7 to 13: layout of the grade from the base's power grid,
       route repair and GDS
     - 1 min 6 s
     - Routed, 0 router markers; final DEF SHA-256 668fe0b80843
   * - whole sign-off of the grade (``signoff/ora_top-grade130.toml``, 4 jobs)
     - 51 min
     - SIGNOFF PASS, 29 checks
   * - own checks of the grade and its macro clock report
     - 2 min
     - All pass; every read port clocked ahead of its capturing registers
   * - ``make signoff`` in all
     - 1 h 45 min
     - exit status 0
   * - ``make grade-plan``
     - under 1 min
     - The plan's tables (run record *Plan of the 130 MHz grade*) again; the macro clock
       report failed on the base's late read clocks, as it must
   * - ``make handoff``
     - 41 s
     - Views of the three databases, the same 154 pins in each, pin table as documented
   * - ``make timing-summary``
     - under 1 min
     - Worst paths and clock limits of the three databases (run record *Worst paths of
       each database*)

``make signoff`` wrote the figures of all three runs to ``runs/signoff.csv``, which this
release takes from that build; the base's and the revision's rows are unchanged from
release 1.0. After the steps above, ``signoff run signoff/ora_top-grade130.toml --release``
judged the grade's layout again with the release bars, with 8 jobs and its own output
folder (17 min 40 s). The ``--release`` runs of the base and the revision, whose layouts
are those of release 1.0, were not repeated.

Verdicts
--------

::

  SIGNOFF PASS ora_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN ora_top-eco115 (not signed off): 29 passed; open: frozen; not applicable:
  rebuilt, levels, faults, record
  SIGNOFF PASS ora_top-grade130: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record

With the release bars the grade passed again, the record check now comparing its figures
with those that ``make signoff`` had written::

  SIGNOFF PASS ora_top-grade130: 30 passed; not applicable: frozen, rebuilt, levels, faults

In that run DRC ran the kit's main rules and noted that "the kit's extra rules were not
run: this is a release of over 10,000 cells"; the run of ``make signoff`` ran all 862
rules on the same GDS, with no marker.

The base and the revision gave the verdicts of release 1.0, and the base its final DEF:
release 1.0 stays buildable and unchanged. The revision's only open row is still the
``tool:`` row of its frozen check (``signoff/pending``), which signoff 1.6d still refuses
on a final layout equal to its start. The grade passed every check with the locked
limits and its goal ``period_clk_core_ns`` at most 7.6923 ns, in the ``func`` and
``shift`` modes at the slow, typical and fast corners; its DRC ran all 862 rules and LVS
was clean. The own checks passed on all three databases.

Figures of the grade
--------------------

.. list-table:: Figures of the grade's sign-off run and own checks
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 130 MHz grade
     - Base, for comparison
   * - Core period
     - 7.6923 ns
     - 9.0909 ns
   * - Setup slack, ``func``, slow corner
     - +0.285 ns
     - +1.346 ns
   * - Hold slack, fast corner, ``func`` and ``shift``
     - +0.087 and +0.080 ns
     - +0.082 and +0.077 ns
   * - Setup slack, ``shift``, slow corner
     - +17.155 ns
     - +16.438 ns
   * - Port registers from the mean arrival; clock skew; clock-pin slew (sign-off's
       clocks check)
     - 0.146 ns; 0.289 ns; 59 ps
     - 0.150 ns; 0.255 ns; 112 ps
   * - Power in the workload run at the database's period, typical corner
     - 35.18 mW
     - 30.95 mW
   * - Static IR drop
     - 0.066% (0.79 mV)
     - 0.065% (0.78 mV)
   * - Placed cells (macros left out), cell area without macros
     - 53,570, 1,096,057 um2
     - 54,399, 1,096,279 um2
   * - Utilization over the core (own check)
     - 58.99%
     - 59.00%
   * - Router and DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The grade's worst setup path is still the high pixel buffer's read into
``u_pixel_buffer.beat_data[33]``; it would reach zero near 7.415 ns. The other classes
have 0.64 ns (other logic) and more. Run record *Worst paths of each database* has the
tables.

SRAM read clocks and their cost on the input side
-------------------------------------------------

``make signoff`` ends the grade's part with the macro clock report
(``flow/macro_clocks.tcl``) on the grade's layout and sign-off parasitics, slow corner
with the order required, then fast; ``make grade-plan`` gives the same report of the
base at 7.6923 ns. Lead is the earliest capturing register's clock arrival minus the
macro pin's, and the lead gained is the difference between the two layouts. Input slack
is the worst of the port's address, write data, enables and masks.

.. list-table:: Macro clock pins, release-1.0 base and 130 MHz grade at 7.6923 ns (base / grade)
   :header-rows: 1
   :widths: 22 16 14 16 16 16

   * - Macro clock pin
     - Lead at slow (ns)
     - Lead gained (ns)
     - Read setup slack, slow (ns)
     - Input setup slack, slow (ns)
     - Input hold slack, fast (ns)
   * - move buffer ``A_CLK``
     - -0.012 / +0.242
     - 0.254
     - +1.215 / +1.505
     - +4.567 / +4.696
     - +0.089 / +0.081
   * - pixel buffer high ``A_CLK``
     - write only
     - -
     - -
     - +6.722 / +6.684
     - +0.100 / +0.109
   * - pixel buffer high ``B_CLK``
     - -0.132 / +0.159
     - 0.291
     - -0.068 / +0.277
     - +3.728 / +3.947
     - +0.149 / +0.213
   * - pixel buffer low ``A_CLK``
     - write only
     - -
     - -
     - +6.715 / +6.669
     - +0.075 / +0.099
   * - pixel buffer low ``B_CLK``
     - -0.132 / +0.329
     - 0.461
     - -0.066 / +0.415
     - +3.728 / +3.896
     - +0.148 / +0.252
   * - site table sums ``A_CLK``
     - -0.100 / +0.420
     - 0.520
     - +0.106 / +0.625
     - +3.770 / +4.630
     - +0.097 / +0.084
   * - site table thresholds ``A_CLK``
     - -0.059 / +0.431
     - 0.490
     - +0.109 / +0.699
     - +3.824 / +3.851
     - +0.105 / +0.102
   * - cost bank 0 ``A_CLK``
     - -0.067 / +0.432
     - 0.499
     - +0.315 / +0.889
     - +5.847 / +5.589
     - +0.086 / +0.092
   * - cost bank 1 ``A_CLK``
     - -0.091 / +0.344
     - 0.435
     - +0.304 / +0.708
     - +5.809 / +5.910
     - +0.093 / +0.096
   * - cost bank 2 ``A_CLK``
     - -0.107 / +0.294
     - 0.401
     - +0.238 / +0.664
     - +5.795 / +5.779
     - +0.100 / +0.104
   * - cost bank 3 ``A_CLK``
     - -0.061 / +0.392
     - 0.453
     - +0.356 / +0.775
     - +5.763 / +6.004
     - +0.084 / +0.107
   * - cost bank 4 ``A_CLK``
     - -0.028 / +0.406
     - 0.434
     - +0.255 / +0.775
     - +5.805 / +5.830
     - +0.098 / +0.074
   * - cost bank 5 ``A_CLK``
     - -0.084 / +0.384
     - 0.468
     - +0.203 / +0.764
     - +5.481 / +5.884
     - +0.116 / +0.117
   * - cost bank 6 ``A_CLK``
     - -0.016 / +0.385
     - 0.401
     - +0.368 / +0.799
     - +5.414 / +5.988
     - +0.098 / +0.090
   * - cost bank 7 ``A_CLK``
     - -0.062 / +0.398
     - 0.460
     - +0.340 / +0.801
     - +5.710 / +5.735
     - +0.102 / +0.109
   * - row table ``A_CLK``
     - -0.027 / +0.417
     - 0.444
     - +0.832 / +1.155
     - +4.854 / +4.510
     - +0.116 / +0.095

Every read port of the grade is clocked 0.159 to 0.432 ns ahead of its capturing
registers at the slow corner, where the base had all 14 from 0.012 to 0.132 ns behind.
Moving a macro's clock earlier takes the same time from the setup of its input side and
gives it to the input side's hold. The input side had 3.7 ns and more of setup in the
base at this period, and the grade's repair at 7.6923 ns left it 3.85 ns and more,
so the move cost no input path its margin. At the fast corner the input side's hold
was repaired to its margin in both layouts (+0.074 ns and more in the grade); the read
side keeps 1.56 ns and more of hold.

Clock skew, as the own check measures it
----------------------------------------

The own clock check (``checks/clock_tree.py``) times every sink of each clock at each
corner on the layout's own extraction, macro clock pins included, and gives the spread
over all sinks (skew) and over the registers alone (register skew). Sign-off's clocks
check gives one figure per layout (0.255 ns for the base, 0.289 ns for the grade), which
is not the same measure. In the base the macro pins lie inside the registers' spread; in
the grade the read clocks are early on purpose, which widens the spread over all sinks.

The grade::

  clock     corner  sinks macro  min ns mean ns  max ns skew ns reg skew  latest sink
  clk_core  slow   10470    14   0.667   1.127   1.259   0.592    0.345  u_solver.g_lane[7].u_lane.g_column[5].column_row[5]$_DFF_PP0_/CLK
  clk_core  typ    10470    14   0.422   0.718   0.805   0.383    0.227  u_solver.g_lane[7].u_lane.g_column[5].column_row[5]$_DFF_PP0_/CLK
  clk_core  fast   10470    14   0.290   0.489   0.546   0.256    0.151  u_solver.g_lane[7].u_lane.g_column[5].column_row[5]$_DFF_PP0_/CLK
  clk_cam   slow     143     2   0.362   0.369   0.375   0.013    0.013  u_pixel_buffer.write_gray[8]$_DFFE_PP0P_/CLK
  clk_cam   typ      143     2   0.230   0.235   0.238   0.008    0.008  u_pixel_buffer.write_gray[8]$_DFFE_PP0P_/CLK
  clk_cam   fast     143     2   0.157   0.161   0.163   0.006    0.006  u_pixel_buffer.write_gray[8]$_DFFE_PP0P_/CLK
  clk_ring  slow     115     0   0.350   0.362   0.368   0.018    0.018  u_ring_reset.stage2$_DFF_PN0_/CLK
  clk_ring  typ      115     0   0.222   0.230   0.234   0.012    0.012  u_ring_reset.stage2$_DFF_PN0_/CLK
  clk_ring  fast     115     0   0.153   0.157   0.160   0.008    0.008  u_ring_reset.stage2$_DFF_PN0_/CLK

The base (the 115 MHz revision's table is the same)::

  clock     corner  sinks macro  min ns mean ns  max ns skew ns reg skew  latest sink
  clk_core  slow   10470    14   0.984   1.175   1.390   0.406    0.406  u_target_map.g_row[0].row_bits[28]$_DFF_PP0_/CLK
  clk_core  typ    10470    14   0.622   0.748   0.887   0.264    0.264  u_target_map.g_row[0].row_bits[28]$_DFF_PP0_/CLK
  clk_core  fast   10470    14   0.427   0.510   0.603   0.176    0.176  u_target_map.g_row[0].row_bits[28]$_DFF_PP0_/CLK
  clk_cam   slow     143     2   0.380   0.385   0.388   0.008    0.008  u_pixel_buffer.input_sof$_DFF_P_/CLK
  clk_cam   typ      143     2   0.242   0.244   0.247   0.005    0.005  u_pixel_buffer.drop_gray[9]$_DFFE_PP0P_/CLK
  clk_cam   fast     143     2   0.165   0.167   0.168   0.004    0.004  u_pixel_buffer.drop_gray[9]$_DFFE_PP0P_/CLK
  clk_ring  slow     115     0   0.352   0.362   0.366   0.014    0.014  u_ring_reset.stage2$_DFF_PN0_/CLK
  clk_ring  typ      115     0   0.223   0.230   0.233   0.010    0.010  u_ring_reset.stage2$_DFF_PN0_/CLK
  clk_ring  fast     115     0   0.153   0.158   0.159   0.006    0.006  u_ring_reset.stage2$_DFF_PN0_/CLK

Open rows
---------

``signoff/pending`` holds one row, as in release 1.0::

  ora_top-eco115:frozen  tool: frozen.start is the final layout itself

Continuous integration ran ``.ci/run`` on a fresh clone of commit 6a25eca: "9 passed,
0 failed" in 7 min 46 s.

Layout picture
--------------

``runs/layout_grade130.png`` is the grade's final layout from this build, drawn by
``make grade-picture`` (``flow/picture.tcl`` at 770 pixels across the die). It has the
base's outline, macro places and pins; the cells and wires between them are its own.
