Plan of the 130 MHz grade
=========================

The 130 MHz grade is the frozen design laid out again at a core period of 7.6923 ns: the
same RTL, netlist, floorplan, outline, macro places, pins and power grid as the
110 MHz base, with its own placement, scan order, clock tree, repair and routing. This
record plans it from the paths of release 1.0.

How it was run
--------------

``make grade-plan`` (``grade/grade.mk``) timed the final layout of the release-1.0 base
(final DEF SHA-256 beginning 72449dc4481a, rebuilt at commit e51965b) at 7.6923 ns, at
the slow corner on the parasitics that the base's sign-off run of the release build
extracted (``BASE_PARASITICS`` pointed at that run's folder, since the local sign-off
folder held an older layout's). ``flow/clock_limit.tcl`` sorts every core-clock setup end
into a class by its worst path; ``flow/macro_clocks.tcl`` reports each macro clock pin
against the registers that its data-out pins reach, at the slow corner (setup) and at the
fast corner (hold), with the fast corner loaded alone. Neither applies OCV's sign-off
reading exactly (the limit script reads up to 15 ps above sign-off's slack).

Ends by class at 7.6923 ns
--------------------------

A near end has less than 0.3 ns of slack.

.. list-table:: Core-clock setup ends of the release-1.0 base at 7.6923 ns, slow corner
   :header-rows: 1
   :widths: 16 12 10 10 10 42

   * - Class
     - Worst slack
     - Ends
     - Failing
     - Near
     - Worst path
   * - SRAM read
     - -0.068 ns
     - 252
     - 37
     - 100
     - pixel buffer (high) ``B_DOUT[16]`` to ``u_pixel_buffer.beat_eol``
   * - Row-step loop
     - +0.260 ns
     - 52
     - 0
     - 4
     - lane 2 ``minimum_distance[0]`` to ``u_solver.state[2]``
   * - Other logic
     - +0.295 ns
     - 31,348
     - 0
     - 1
     - ``u_regs.access_address[2]`` to ``u_regs.response_rdata[20]``
   * - Port budget
     - +1.147 ns
     - 104
     - 0
     - 0
     - ``mv_ready`` to ``u_move_emitter.mv_data[23]``

What each class needs:

- **SRAM read.** Every read is the macro's clock-to-output (6.96 ns for the two-port
  pixel buffer at the slow corner) captured straight into a register. The base hangs
  every read port's clock pin on a leaf that arrives after the earliest register that
  captures its data, by 0.012 to 0.132 ns (table below), so the read loses that much and
  the clock's late-early OCV on top. It needs the macro clock pins moved ahead of their
  capturing registers: a clock-tree change, not a repair, since no gate on the path can
  be made faster (the path is the macro's pin straight into a register's D pin).
- **Row-step loop and other logic.** No end fails; 5 ends lie within 0.3 ns. The base
  was repaired at 9.0909 ns, where these paths had 1.66 ns and more, so repair never
  worked on them. They need the grade's repair at its own period, in placement, after
  the tree and after routing; the RTL stays as released.
- **Port budget.** The budgets are shares of the core period (moves 50%, sequencer 45%),
  so they shrink with it; +1.147 ns at 7.6923 ns and no end near. Nothing is needed.

Macro clock pins of the base at 7.6923 ns
-----------------------------------------

Lead is the earliest capturing register's clock arrival minus the macro pin's; a
negative lead means the macro is clocked later. Input slack is the worst of the port's
address, write data, enables and masks.

.. list-table:: Read ports of the release-1.0 base, slow corner (setup)
   :header-rows: 1
   :widths: 40 10 10 14 13 13

   * - Macro clock pin
     - Capturing registers
     - Lead (ns)
     - Read setup slack (ns)
     - Input setup slack (ns)
     - Input hold slack, fast (ns)
   * - move buffer ``A_CLK``
     - 32
     - -0.012
     - +1.215
     - +4.567
     - +0.089
   * - pixel buffer high ``B_CLK``
     - 19
     - -0.132
     - -0.068
     - +3.728
     - +0.149
   * - pixel buffer low ``B_CLK``
     - 32
     - -0.132
     - -0.066
     - +3.728
     - +0.148
   * - site table sums ``A_CLK``
     - 32
     - -0.100
     - +0.106
     - +3.770
     - +0.097
   * - site table thresholds ``A_CLK``
     - 32
     - -0.059
     - +0.109
     - +3.824
     - +0.105
   * - cost bank 0 ``A_CLK``
     - 11
     - -0.067
     - +0.315
     - +5.847
     - +0.086
   * - cost bank 1 ``A_CLK``
     - 11
     - -0.091
     - +0.304
     - +5.809
     - +0.093
   * - cost bank 2 ``A_CLK``
     - 11
     - -0.107
     - +0.238
     - +5.795
     - +0.100
   * - cost bank 3 ``A_CLK``
     - 11
     - -0.061
     - +0.356
     - +5.763
     - +0.084
   * - cost bank 4 ``A_CLK``
     - 11
     - -0.028
     - +0.255
     - +5.805
     - +0.098
   * - cost bank 5 ``A_CLK``
     - 11
     - -0.084
     - +0.203
     - +5.481
     - +0.116
   * - cost bank 6 ``A_CLK``
     - 11
     - -0.016
     - +0.368
     - +5.414
     - +0.098
   * - cost bank 7 ``A_CLK``
     - 11
     - -0.062
     - +0.340
     - +5.710
     - +0.102
   * - row table ``A_CLK``
     - 17
     - -0.027
     - +0.832
     - +4.854
     - +0.116

The two ``A_CLK`` pins of the pixel buffer pair are on the camera clock and only write
(their data-out pins reach no register); their input side has +6.72 ns of setup and
+0.100 and +0.075 ns of hold. Every macro's input side has at least 3.7 ns of setup slack
at 7.6923 ns, and a macro clocked earlier gains hold on it, since its inputs come from
registers on the register tree. The read side has at least 1.77 ns of hold at the fast
corner. So the read clocks can be moved ahead by a few tenths of a nanosecond at the cost
of input setup slack that is not needed.

Settings of the grade beside the base's
---------------------------------------

Every difference stands, with its reason, in the grade's block of ``flow/config.tcl`` or
in ``grade/grade.mk``; every other setting (densities, seeds, margins, layer adjustments,
tree buffers and cluster sizes, antenna rounds, fill) is the base's.

.. list-table:: Settings by stage
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - Base (release 1.0)
     - 130 MHz grade
     - Reason
   * - Synthesis
     - RTL at 9.0909 ns
     - the base's netlist
     - RTL and netlist stay as released
   * - Floorplan, pins, scan swap, power grid
     - own stages
     - the base's power-grid database (``FLOW_PDN_DB``)
     - outline, macro places, pins and pin order stay as released
   * - Global placement, repair and detailed placement
     - timing at 9.0909 ns
     - timing at 7.6923 ns
     - the row-step loop and other logic need repair at the grade's period
   * - Scan stitching
     - by location after global placement
     - the same rule on the grade's placement
     - scan order may differ
   * - Clock tree
     - macro clock pins on a nearby leaf nearest the registers' mean arrival
     - each read port's clock pin 0.2 ns ahead of the earliest register that captures
       its data, on a tree net within 250 um of the pin, one macro pin per net, slew at
       most 0.45 ns; write-only ports by the base's rule
     - the SRAM read class fails only by the late read clocks; the input side has the
       slack to pay for it
   * - Repair after the tree and after routing
     - at 9.0909 ns
     - at 7.6923 ns
     - as for placement
   * - Sign-off
     - ``signoff/ora_top.toml``
     - ``signoff/ora_top-grade130.toml``: locked limits, goal ``period_clk_core_ns`` at most
       7.6923, the ``func`` mode and the workload at 7.6923 ns
     - the grade's period is a goal, since the locked clock entry binds first
