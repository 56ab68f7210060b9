Whole sign-off of the 110 MHz base
==================================

``make signoff-base`` rebuilt the layout from a clean build folder at commit fb8f6ae and ran
the whole sign-off in the ``func`` and ``shift`` modes at the slow, typical and fast corners,
then the own checks. The verdict was SIGNOFF PASS, and the run wrote its figures to
``runs/signoff.csv``. Lines of the report::

  PASS  slack        42 of 42 items passed, 154 s
  PASS  clocks       22 of 22 items passed, 277 s
  PASS  routing      6 of 6 items passed, 579 s
  PASS  lvs          14 of 14 items passed, 584 s
  PASS  rtl          7 of 7 items passed, 684 s
          note: not a full proof: 47 of 34293 compare points rest on 20000 random cycles
          (u_compactor.column_left[0], u_compactor.column_left[1], u_compactor.column_left[2] and 44 more)
  PASS  gatesim      24 of 24 items passed, 1012 s
  PASS  ir           2 of 2 items passed, 1015 s
          note: static, with ideal supplies: VDD over its 31 pin shapes on TopMetal1; VSS over its
          31 pin shapes on TopMetal1
  PASS  mutants      2 of 2 items passed, 1232 s
  PASS  drc          3 of 3 items passed, 1886 s
          note: density was not checked
  SIGNOFF PASS

=================================  ===========================
Figure                             Value
=================================  ===========================
Setup slack, func, slow corner     +1.463 ns
Hold slack, func, fast corner      +0.073 ns
Setup slack, shift, slow corner    +15.571 ns
Clock skew, port skew              0.266 ns, 0.137 ns
Clock-pin slew                     68 ps
Static IR drop                     0.064% (0.76 mV)
Power in the workload run          31.4 mW
Logic cells, registers             39,820, 10,712
Placed cells                       53,972
Cell area without macros           1,101,232 um2
Die                                2,273.2 x 1,623.58 um
Router markers, DRC markers        0, 0
Lines and branches covered         100%, 99.1%
Mutants caught                     29 of 30, 19 of 20
Worst solve, ingest                13,605 cycles, 3.9983
=================================  ===========================

The own checks passed after it: scan shift through all ten chains (eight of 1,307 flops,
141 and 115), the four-state reset simulation, utilization 59.1% over the core with
macros, clock skew and insertion delay at each corner, and no TopMetal2 shape.

What was not checked. Metal density is not part of this run. The IR drop feeds the grid at
every block supply pin, since the chip's bump positions are not known here, so it
understates the drop that the chip will see. Forty-seven compactor registers rest on
random simulation in the rtl check rather than proof, and the equivalence check proved
the same netlist against synthesis. The macros are black boxes in DRC and LVS.

An earlier whole run on the same scripts gave the same figures, so the build repeats.
