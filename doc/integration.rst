=========================
ora_top integration notes
=========================

``ora_top`` is delivered as one hard block with 14 SRAM macros placed flat inside it. It
is delivered twice, as the 110 MHz base database and as the 115 MHz database that timing
ECO rounds derive from it, with the same pins, outline and scan chains. The ports and
registers are specified in *ora_top interface*, and the design in *Occupancy imager and
rearrangement assigner*.


Clocks
======

.. list-table:: Clock sources
   :header-rows: 1
   :widths: 16 44 40

   * - Clock
     - Source
     - Reaches
   * - ``clk_core``
     - Chip core clock
     - Core logic and 14 macro clock pins
   * - ``clk_cam``
     - Camera receiver, the clock that launches the pixel beats
     - Write side of the pixel buffer and its two macro write ports
   * - ``clk_ring``
     - Register ring controller
     - Ring node

The frequencies are given in *Occupancy imager and rearrangement assigner*, section
Clocks and resets.

The three clocks are asynchronous to each other, and the block synchronizes each
crossing itself. In shift each clock comes from a separate tester pin with no fixed
phase to the others. The insertion delay of each clock tree is given in the Liberty
views.

.. list-table:: Port budgets, as a share of the clock period of the port
   :header-rows: 1
   :widths: 22 18 14 46

   * - Ports
     - Clock
     - Budget
     - External delay at 110 MHz (115 MHz)
   * - ``pix_*``
     - ``clk_cam``
     - 40% in
     - 4.706 ns
   * - ``mv_*``
     - ``clk_core``
     - 50% in and out
     - 4.545 ns (4.348 ns)
   * - ``seq_*``
     - ``clk_core``
     - 45% in and out
     - 4.091 ns (3.913 ns)
   * - ``ring_*``
     - ``clk_ring``
     - 45% in and out
     - 18.0 ns
   * - ``scan_*``
     - Clock of the chain
     - 40% in and out
     - 3.636 ns (3.478 ns) on core chains, 4.706 ns on the camera chain, 16.0 ns on
       the ring chain

In shift each port has a budget of 40% of the 40 ns period. Each input is driven by
``sg13g2_buf_4``, and each output drives 20 fF.


Resets
======

Each of ``rst_core_n``, ``rst_cam_n`` and ``rst_ring_n`` may come from the reset
controller of the chip at any time and in any order. The block synchronizes the release
of each reset, and the assertion of each reset into the other domains that it clears.
The chip therefore needs no reset sequencing. A reset must be free of glitches and must
stay low for its minimum length with the clocks running. *ora_top interface*, section
Resets, gives the lengths and the power-up sequence.

A core reset ends a run without ``seq_done``, and the sequencer must treat it as an
abort. Reset and scan interact through ``scan_mode``, which replaces each synchronized
reset by its port. Hold ``scan_mode`` at 0 in functional operation.


Parameters
==========

.. list-table:: Parameters fixed in the delivered block
   :header-rows: 1
   :widths: 22 14 64

   * - Parameter
     - Value
     - Notes
   * - ``RING_NODE_ID``
     - 4'h1
     - Node id on the register ring, a parameter of the ring node that ``ora_top`` sets.
       A packet with this id in flit 0 bits 11:8 is answered, and others pass. A
       different id needs a new build of the block.
   * - ``ASSIGN_SIZE``
     - 48
     - Largest number of sources and of targets in a run, readable in ID bits 15:8.
       *Occupancy imager and rearrangement assigner*, section Size and ASSIGN_SIZE,
       gives the reason for the value.


Pins
====

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Layer
   * - West
     - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_data[47:0]``, ``clk_cam``,
       ``rst_cam_n``
     - Metal3
   * - East
     - ``mv_valid``, ``mv_data[31:0]``, ``mv_ready``
     - Metal3
   * - North
     - ``clk_core``, ``rst_core_n``, ``clk_ring``, ``rst_ring_n``, ``seq_*``,
       ``ring_*``, ``scan_*``
     - Metal2

The pin placement of the flow keeps each group in a band and orders the pins within it,
and the hand-off LEF holds the exact order and coordinates. The bands below are those of
the frozen outline, measured from the south-west corner of the die.

.. list-table:: Pin bands
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Band
     - Place
   * - West
     - 859.8 to 955.8 um up the edge
     - Pixel buffer channel
   * - East
     - 760.1 to 940.1 um up the edge
     - The 200 um below the move buffer, less its halo
   * - North
     - 928.5 to 1,413.4 um along the edge
     - Between the SUM table and the row table, 40 um clear of each


Power
=====

The block has two supply nets, ``VDD`` and ``VSS``, with pins on its TopMetal1 straps,
which run north-south over the whole core. The block draws nothing on TopMetal2, which
belongs to the chip, so the chip can connect its TopMetal2 grid to those straps anywhere
along them. Where TopMetal2 lines of the chip run over the block, the chip keeps to the
kit's spacing rules there. Static drop inside the block must stay within 3% of each
rail, measured from its TopMetal1 pins. The drop of the chip grid down to those pins
adds to it, and the chip grid must keep to its share of the total budget. The whole
sign-off run of the 110 MHz base measured 0.064% (0.76 mV) inside the block, fed at every
TopMetal1 pin, so nearly all of the 3% is left to the chip grid.


Site-table map
==============

Software reaches the site table and the maps through the ring. Site (r, c) has index
s = 32r + c. Its threshold is in THRESHOLD word 0x1000 + 16r + c/2 (c/2 rounded down),
in bits 15:0 when c is even and bits 31:16 when c is odd. Its last sum is at the same
offset from 0x1200 in SUM. The target map and the occupancy map hold row r in one word,
with bit c for column c.

.. list-table:: Site-table examples
   :header-rows: 1
   :widths: 16 24 24 36

   * - Site (r, c)
     - THRESHOLD word
     - SUM word
     - Bits
   * - (0, 0)
     - 0x1000
     - 0x1200
     - 15:0
   * - (0, 1)
     - 0x1000
     - 0x1200
     - 31:16
   * - (0, 31)
     - 0x100F
     - 0x120F
     - 31:16
   * - (1, 0)
     - 0x1010
     - 0x1210
     - 15:0
   * - (17, 10)
     - 0x1115
     - 0x1315
     - 15:0
   * - (31, 31)
     - 0x11FF
     - 0x13FF
     - 31:16

.. list-table:: Map rows
   :header-rows: 1
   :widths: 30 35 35

   * - Map
     - Row r at
     - Access
   * - Target map
     - 0x0100 + r
     - Read and write
   * - Occupancy map
     - 0x0200 + r
     - Read only

Thresholds and sums live in SRAM and are not cleared by any reset. Load all
thresholds after power-up, before the first run.


Hand-off views
==============

``make handoff`` builds each view of the base database from a clean checkout. The views
of the 115 MHz database are not built yet.

.. list-table:: Views
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Layout with the macros merged
   * - LEF
     - Abstract with the outline, pins, and obstructions on Metal1 to Metal5 and
       TopMetal1
   * - Liberty
     - Timing model of the block at the slow (1.08 V, 125 C), typical (1.20 V, 25 C)
       and fast (1.32 V, -40 C) corners, one file per corner
   * - Netlist
     - Verilog of the routed block with scan stitched
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes


Scan
====

The block has full scan with mux-D flops in ten chains split by clock, and no chain
crosses clock domains. The shift mode is described in *Occupancy imager and
rearrangement assigner*, section Modes. ``scan_en`` and ``scan_mode`` are timed against
``clk_core``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 18 20 20 28

   * - Chain
     - Clock
     - Input
     - Output
     - Length
   * - 0 to 7
     - ``clk_core``
     - ``scan_in[0]`` to ``scan_in[7]``
     - ``scan_out[0]`` to ``scan_out[7]``
     - 1,307 flops each
   * - 8
     - ``clk_cam``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 141 flops
   * - 9
     - ``clk_ring``
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 115 flops

The lengths are those of the current flow, which stitches the chains by location after
global placement. The scan shift simulation of the routed netlist passes a pattern
through every chain unchanged. The BIST pins of the macros are tied off inside the
block, and the SRAMs cannot be tested through the ports of the block.
