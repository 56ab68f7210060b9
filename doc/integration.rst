=========================
ora_top integration notes
=========================

``ora_top`` is delivered as one hard block with 14 SRAM macros placed flat inside it. It
comes as three databases of the 48-site design: the 110 MHz base, the 115 MHz revision
that a timing ECO derives from the routed base, and the 130 MHz grade, laid out again
from the base's netlist, floorplan and pins. All three have the same pins, pin order,
outline and macro places. A fourth database, the 64-site derivative ``ora_top-n64``,
takes up to 64 sources and 64 targets at 110 MHz in an outline of its own, with the
base's pins in the base's order on the same edges. The ports and registers are specified
in *ora_top interface*, and the design in *Occupancy imager and rearrangement assigner*.


Revisions
=========

.. list-table:: Revisions
   :header-rows: 1
   :widths: 16 22 18 44

   * - Revision
     - ``clk_core``
     - Hand-off folder
     - Sign-off
   * - Base
     - 110 MHz (9.0909 ns)
     - ``base``
     - SIGNOFF PASS, run record *Release 1.6*
   * - 115 MHz
     - 115 MHz (8.6957 ns)
     - ``eco115``
     - SIGNOFF OPEN: 29 checks passed, the frozen check cannot judge a layout equal to
       its start, run records *Release 1.6* and *Timing ECO to 115 MHz*
   * - 130 MHz grade
     - 130 MHz (7.6923 ns)
     - ``grade130``
     - SIGNOFF PASS, run records *Release 1.6* and *The 130 MHz grade*
   * - 64-site derivative
     - 110 MHz (9.0909 ns)
     - ``n64``
     - SIGNOFF PASS, run records *Release 1.6* and *The 64-site derivative*

Use each database with its own core clock only: the base's with ``clk_core`` at
9.0909 ns or slower, the 115 MHz revision's at 8.6957 ns or slower, and the 130 MHz
grade's at 7.6923 ns or slower. The views of each are timed at its own period, and its
functional constraints set that period. The other clocks, the port budgets as shares of
the period, the uncertainties and the modes are the same in all three. The ECO round of the release touched no instance, because the base already
meets 115 MHz with 0.99 ns of slack, so the two layouts are equal and differ only in the
core period of their constraints and timing views. The base ships as the default, and
the 115 MHz revision serves the camera's faster readout mode once it is qualified.

The 130 MHz grade is a layout of its own: same netlist, floorplan, outline, macro places,
pins and power grid as the base, but its own placement, scan order, clock tree, repair
and routing, so its netlist differs from the base's in buffers, sizes and the order of
its scan chains: the chains keep their ports, and its eight core chains hold 1,311 or 1,312
flops as the base's do (the camera and ring chains keep 141 and 116), so the grade needs
its own scan patterns. It clocks each SRAM's read port 0.29 to 0.48 ns ahead of the
registers that capture the read data, at the slow corner, which the base does not. A
full 48 x 48 solve
of 13,605 cycles takes 104.7 us at 130 MHz, against 123.7 us at 110 MHz.

The 64-site derivative is the same RTL built with ``ASSIGN_SIZE`` 64, so its netlist,
outline, macro places, grid, tree and scan chains are its own: its eight core chains hold
1,462 to 1,465 flops (the camera and ring chains keep 141 and 116), and it needs its own scan
patterns. Its ID register reads 64 in bits 15:8, and a run takes up to 64 sources and 64
targets. The bench's worst full 64 x 64 solve takes 28,051 cycles, 255.0 us at 110 MHz.
Use it with ``clk_core`` at 9.0909 ns or slower.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 24 14 48

   * - Clock
     - Source
     - Pin edge
     - Reaches
   * - ``clk_core``
     - Chip core clock
     - North
     - Core logic and 14 macro clock pins
   * - ``clk_cam``
     - Camera receiver, the clock that launches the pixel beats
     - West
     - Write side of the pixel buffer and its two macro write ports
   * - ``clk_ring``
     - Register ring controller
     - North
     - Ring node and the ring side of the register handshake

.. list-table:: Clock periods and uncertainty as signed off
   :header-rows: 1
   :widths: 14 30 20 18 18

   * - Clock
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 9.0909 ns (base), 8.6957 ns (115 MHz), 7.6923 ns (130 MHz grade)
     - 40 ns
     - 0.2727 ns
     - 50 ps
   * - ``clk_cam``
     - 11.7647 ns
     - 40 ns
     - 0.3529 ns
     - 50 ps
   * - ``clk_ring``
     - 40 ns
     - 40 ns
     - 1.2 ns
     - 50 ps

The three clocks are asynchronous to each other, and the block synchronizes every
crossing itself, so the chip needs no phase or frequency relation between them and
must not balance one against another. The setup uncertainty is 3% of each functional
period, and the core keeps the 110 MHz figure at 115 MHz and 130 MHz, which is 3.14% and
3.55% there. The
jitter of each chip clock must fit within these figures. In shift each clock runs at
25 MHz from its own tester pin, with no fixed phase to the others, and no scan chain
crosses between clocks. Each clock tree is built inside the block, and its insertion
delay at each corner is part of the clock-to-output and setup arcs of the Liberty views.


Port timing
===========

.. list-table:: Port budgets, as a share of the clock period of the port
   :header-rows: 1
   :widths: 22 18 14 46

   * - Ports
     - Clock
     - Budget
     - External delay at 110 MHz (115 MHz, 130 MHz)
   * - ``pix_*``
     - ``clk_cam``
     - 40% in
     - 4.706 ns
   * - ``mv_*``
     - ``clk_core``
     - 50% in and out
     - 4.545 ns (4.348 ns, 3.846 ns)
   * - ``seq_*``
     - ``clk_core``
     - 45% in and out
     - 4.091 ns (3.913 ns, 3.462 ns)
   * - ``ring_*``
     - ``clk_ring``
     - 45% in and out
     - 18.0 ns
   * - ``scan_*``
     - Clock of the chain
     - 40% in and out
     - 3.636 ns (3.478 ns, 3.077 ns) on core chains, 4.706 ns on the camera chain, 16.0 ns on
       the ring chain

The external delay is the time that the chip may spend outside the block, counted from
the mean clock arrival at the block's registers. In shift each port has 40% of the
40 ns period, 16.0 ns. Each input is timed as driven by ``sg13g2_buf_4``, and each
output as driving 20 fF. A stronger load needs a buffer next to the pin. The resets
are asynchronous and have no budget, and ``scan_en`` and ``scan_mode`` are timed
against ``clk_core``.

.. list-table:: Timing as signed off
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Base, 110 MHz
     - 115 MHz revision
     - 130 MHz grade
     - 64-site derivative
   * - Setup slack, ``func``, slow corner
     - +1.387 ns
     - +0.992 ns
     - +0.394 ns
     - +1.434 ns
   * - Hold slack, ``func``, fast corner
     - +0.083 ns
     - +0.083 ns
     - +0.068 ns
     - +0.077 ns
   * - Hold slack, ``shift``, fast corner
     - +0.083 ns
     - +0.083 ns
     - +0.068 ns
     - +0.077 ns
   * - Setup slack, ``shift``, slow corner
     - +15.645 ns
     - +15.645 ns
     - +16.677 ns
     - +15.344 ns
   * - Registers on port paths, largest distance from their clock's mean arrival
     - 0.126 ns
     - 0.126 ns
     - 0.131 ns
     - 0.148 ns
   * - Clock skew as sign-off's clocks check gives it
     - 0.244 ns
     - 0.244 ns
     - 0.254 ns
     - 0.279 ns

The figures come from the sign-off runs of the release-1.6 build (run record *Release
1.6*). Sign-off checked every port budget above in both modes at the slow, typical and
fast corners with 5% OCV and found none missed. The registers behind the ports of a
clock sit within 0.148 ns of that clock's mean arrival, so the mean arrival that the
budgets count from stands for every port register. Every layout stage from the clock
tree on repairs hold in both modes, so the reset ports' removal checks in ``shift`` meet
the same margin as the rest.


Resets
======

Each of ``rst_core_n``, ``rst_cam_n`` and ``rst_ring_n`` may come from the reset
controller of the chip at any time and in any order. The block synchronizes the release
of each reset, the assertion of each reset into the other domains that it clears, and
the assertion of the core reset into the site tables and the logic that feeds them, so
the chip needs no reset sequencing. A reset must be free of glitches and must stay
low for its minimum length with every clock that it clears running.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 50 30

   * - Reset
     - Clocks that must run while it is low
     - Minimum low time
   * - ``rst_cam_n``
     - ``clk_cam``, ``clk_core``
     - 48 ns
   * - ``rst_core_n``
     - ``clk_core``, ``clk_cam``, ``clk_ring``
     - 160 ns
   * - ``rst_ring_n``
     - ``clk_ring``, ``clk_core``
     - 160 ns

At power-up, hold all three resets low together for at least 160 ns with all clocks
running, then release them in any order. The block is ready for a run when ``seq_busy``
is 0, and for register accesses when a write or read returns ACCEPTED. *ora_top
interface*, section Resets, derives the lengths and gives what each port does during
and after each reset.

A core reset ends a run without ``seq_done``, and the sequencer must treat it as an
abort. Reset and scan interact through ``scan_mode``, which replaces each synchronized
reset by its port. Hold ``scan_mode`` and ``scan_en`` at 0 in functional operation.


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
     - 48, and 64 in the derivative
     - Largest number of sources and of targets in a run, readable in ID bits 15:8.
       *Occupancy imager and rearrangement assigner*, section Size and ASSIGN_SIZE,
       gives the reason for the value and what follows the size.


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
   * - Over the core
     - ``VDD``, ``VSS``
     - TopMetal1

Coordinates are in the block's own frame, which the LEF abstract and the GDS share. The
die spans (0.04, 2.8) to (2,273.24, 1,626.38) um in it, so the LEF's size of
2,273.24 x 1,626.38 um, counted from the origin, includes a strip of 0.04 um at the west
and 2.8 um at the south that holds nothing. The floorplan keeps each group of pins in a
band, and the pin placer orders the pins within it by the placement. A new layout of the
block can therefore change the order, and the table below is that of the delivered
layout.

.. list-table:: Pin bands
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Band (um)
     - Place
   * - West
     - y from 859.8 to 955.8
     - Pixel buffer channel
   * - East
     - y from 760.1 to 940.1
     - The 200 um below the move buffer, less its halo
   * - North
     - x from 928.5 to 1,413.4
     - Between the SUM table and the row table, 40 um clear of each

Pin order
---------

The table lists every signal pin with its edge, its place along the edge, its layer and
the centre of its shape. Places count from the south on the west and east edges and from
the west on the north edge. Each signal pin shape is 0.72 um long across the edge and
0.2 um wide, and the supply nets have one pin each with a shape on every TopMetal1
strap. The tables are generated by ``flow/pin_order.py`` from the final DEF of the base.
``make handoff`` fails unless all three databases have these pins and this document holds the
tables as generated. The hand-off file ``pin_order.csv`` also lists every supply strap.

.. Generated by flow/pin_order.py from the final DEF of the base revision

=====  =====  =====================  =========  ======  =============  =============
Edge   Order  Pin                    Direction  Layer   Centre x (um)  Centre y (um)
=====  =====  =====================  =========  ======  =============  =============
West   1      ``pix_data[13]``       input      Metal3  0.400          860.440
West   2      ``pix_data[31]``       input      Metal3  0.400          861.280
West   3      ``pix_data[11]``       input      Metal3  0.400          862.120
West   4      ``pix_data[12]``       input      Metal3  0.400          862.960
West   5      ``pix_data[14]``       input      Metal3  0.400          863.800
West   6      ``pix_data[27]``       input      Metal3  0.400          864.640
West   7      ``pix_data[2]``        input      Metal3  0.400          865.480
West   8      ``pix_data[26]``       input      Metal3  0.400          866.320
West   9      ``pix_data[25]``       input      Metal3  0.400          867.160
West   10     ``pix_data[30]``       input      Metal3  0.400          868.000
West   11     ``pix_data[6]``        input      Metal3  0.400          868.840
West   12     ``pix_data[8]``        input      Metal3  0.400          869.680
West   13     ``pix_data[4]``        input      Metal3  0.400          873.880
West   14     ``pix_data[9]``        input      Metal3  0.400          874.720
West   15     ``pix_data[16]``       input      Metal3  0.400          875.560
West   16     ``pix_data[23]``       input      Metal3  0.400          876.400
West   17     ``pix_data[29]``       input      Metal3  0.400          877.240
West   18     ``pix_data[1]``        input      Metal3  0.400          878.080
West   19     ``pix_data[15]``       input      Metal3  0.400          878.920
West   20     ``pix_data[22]``       input      Metal3  0.400          879.760
West   21     ``pix_data[10]``       input      Metal3  0.400          880.600
West   22     ``pix_data[17]``       input      Metal3  0.400          881.440
West   23     ``pix_data[3]``        input      Metal3  0.400          882.280
West   24     ``pix_data[18]``       input      Metal3  0.400          883.120
West   25     ``pix_data[5]``        input      Metal3  0.400          883.960
West   26     ``pix_data[24]``       input      Metal3  0.400          884.800
West   27     ``pix_data[21]``       input      Metal3  0.400          885.640
West   28     ``pix_data[7]``        input      Metal3  0.400          886.480
West   29     ``pix_data[0]``        input      Metal3  0.400          887.320
West   30     ``pix_data[19]``       input      Metal3  0.400          888.160
West   31     ``pix_data[20]``       input      Metal3  0.400          889.000
West   32     ``pix_data[28]``       input      Metal3  0.400          889.840
West   33     ``pix_valid``          input      Metal3  0.400          929.320
West   34     ``clk_cam``            input      Metal3  0.400          931.000
West   35     ``pix_data[39]``       input      Metal3  0.400          931.840
West   36     ``pix_data[35]``       input      Metal3  0.400          932.680
West   37     ``pix_data[32]``       input      Metal3  0.400          933.520
West   38     ``pix_data[46]``       input      Metal3  0.400          934.360
West   39     ``pix_data[36]``       input      Metal3  0.400          935.200
West   40     ``pix_data[38]``       input      Metal3  0.400          936.040
West   41     ``pix_data[41]``       input      Metal3  0.400          936.880
West   42     ``pix_data[43]``       input      Metal3  0.400          937.720
West   43     ``pix_data[34]``       input      Metal3  0.400          946.120
West   44     ``pix_data[44]``       input      Metal3  0.400          946.960
West   45     ``pix_data[40]``       input      Metal3  0.400          948.640
West   46     ``pix_data[47]``       input      Metal3  0.400          949.480
West   47     ``pix_data[45]``       input      Metal3  0.400          950.320
West   48     ``pix_data[33]``       input      Metal3  0.400          951.160
West   49     ``pix_sof``            input      Metal3  0.400          952.000
West   50     ``pix_eol``            input      Metal3  0.400          952.840
West   51     ``pix_data[37]``       input      Metal3  0.400          953.680
West   52     ``pix_data[42]``       input      Metal3  0.400          954.520
West   53     ``rst_cam_n``          input      Metal3  0.400          955.360
North  1      ``rst_core_n``         input      Metal2  929.320        1626.020
North  2      ``scan_mode``          input      Metal2  930.280        1626.020
North  3      ``ring_in_data[7]``    input      Metal2  931.240        1626.020
North  4      ``ring_in_data[9]``    input      Metal2  932.200        1626.020
North  5      ``ring_in_data[11]``   input      Metal2  933.160        1626.020
North  6      ``ring_in_data[5]``    input      Metal2  934.120        1626.020
North  7      ``ring_in_data[4]``    input      Metal2  935.080        1626.020
North  8      ``ring_in_data[6]``    input      Metal2  936.040        1626.020
North  9      ``ring_in_data[2]``    input      Metal2  937.000        1626.020
North  10     ``ring_in_data[12]``   input      Metal2  937.960        1626.020
North  11     ``ring_in_data[8]``    input      Metal2  938.920        1626.020
North  12     ``clk_ring``           input      Metal2  939.880        1626.020
North  13     ``rst_ring_n``         input      Metal2  940.840        1626.020
North  14     ``ring_in_data[10]``   input      Metal2  941.800        1626.020
North  15     ``ring_in_data[13]``   input      Metal2  942.760        1626.020
North  16     ``ring_in_data[15]``   input      Metal2  943.720        1626.020
North  17     ``ring_in_data[14]``   input      Metal2  944.680        1626.020
North  18     ``ring_in_data[3]``    input      Metal2  945.640        1626.020
North  19     ``ring_in_data[0]``    input      Metal2  946.600        1626.020
North  20     ``ring_in_data[1]``    input      Metal2  947.560        1626.020
North  21     ``ring_in_valid``      input      Metal2  948.520        1626.020
North  22     ``ring_out_data[11]``  output     Metal2  949.480        1626.020
North  23     ``ring_out_data[15]``  output     Metal2  950.440        1626.020
North  24     ``ring_out_data[7]``   output     Metal2  951.400        1626.020
North  25     ``ring_out_data[10]``  output     Metal2  952.360        1626.020
North  26     ``ring_out_data[6]``   output     Metal2  953.320        1626.020
North  27     ``ring_out_data[1]``   output     Metal2  954.280        1626.020
North  28     ``ring_out_data[14]``  output     Metal2  955.240        1626.020
North  29     ``ring_out_data[4]``   output     Metal2  956.200        1626.020
North  30     ``ring_out_data[12]``  output     Metal2  957.160        1626.020
North  31     ``ring_out_data[2]``   output     Metal2  958.120        1626.020
North  32     ``ring_out_data[5]``   output     Metal2  959.080        1626.020
North  33     ``ring_out_data[3]``   output     Metal2  960.040        1626.020
North  34     ``ring_out_data[13]``  output     Metal2  961.000        1626.020
North  35     ``seq_busy``           output     Metal2  961.960        1626.020
North  36     ``ring_in_sop``        input      Metal2  962.920        1626.020
North  37     ``ring_out_data[0]``   output     Metal2  963.880        1626.020
North  38     ``ring_out_data[8]``   output     Metal2  964.840        1626.020
North  39     ``ring_out_data[9]``   output     Metal2  965.800        1626.020
North  40     ``ring_out_sop``       output     Metal2  966.760        1626.020
North  41     ``ring_out_valid``     output     Metal2  967.720        1626.020
North  42     ``seq_start``          input      Metal2  968.680        1626.020
North  43     ``seq_done``           output     Metal2  969.640        1626.020
North  44     ``clk_core``           input      Metal2  1180.840       1626.020
North  45     ``scan_out[3]``        output     Metal2  1374.760       1626.020
North  46     ``scan_out[2]``        output     Metal2  1375.720       1626.020
North  47     ``scan_out[9]``        output     Metal2  1376.680       1626.020
North  48     ``scan_out[4]``        output     Metal2  1378.600       1626.020
North  49     ``scan_out[5]``        output     Metal2  1380.520       1626.020
North  50     ``scan_out[1]``        output     Metal2  1382.440       1626.020
North  51     ``scan_out[8]``        output     Metal2  1384.360       1626.020
North  52     ``scan_out[7]``        output     Metal2  1385.320       1626.020
North  53     ``scan_out[0]``        output     Metal2  1386.280       1626.020
North  54     ``scan_out[6]``        output     Metal2  1387.240       1626.020
North  55     ``scan_en``            input      Metal2  1388.200       1626.020
North  56     ``scan_in[9]``         input      Metal2  1396.840       1626.020
North  57     ``scan_in[8]``         input      Metal2  1397.800       1626.020
North  58     ``scan_in[7]``         input      Metal2  1398.760       1626.020
North  59     ``scan_in[6]``         input      Metal2  1399.720       1626.020
North  60     ``scan_in[5]``         input      Metal2  1400.680       1626.020
North  61     ``scan_in[4]``         input      Metal2  1401.640       1626.020
North  62     ``scan_in[3]``         input      Metal2  1402.600       1626.020
North  63     ``scan_in[2]``         input      Metal2  1403.560       1626.020
North  64     ``scan_in[1]``         input      Metal2  1404.520       1626.020
North  65     ``scan_in[0]``         input      Metal2  1412.200       1626.020
East   1      ``mv_data[18]``        output     Metal3  2272.880       841.960
East   2      ``mv_data[12]``        output     Metal3  2272.880       843.640
East   3      ``mv_data[11]``        output     Metal3  2272.880       847.000
East   4      ``mv_data[15]``        output     Metal3  2272.880       857.080
East   5      ``mv_data[1]``         output     Metal3  2272.880       857.920
East   6      ``mv_data[31]``        output     Metal3  2272.880       858.760
East   7      ``mv_valid``           output     Metal3  2272.880       859.600
East   8      ``mv_data[5]``         output     Metal3  2272.880       860.440
East   9      ``mv_ready``           input      Metal3  2272.880       861.280
East   10     ``mv_data[17]``        output     Metal3  2272.880       862.960
East   11     ``mv_data[13]``        output     Metal3  2272.880       863.800
East   12     ``mv_data[3]``         output     Metal3  2272.880       871.360
East   13     ``mv_data[27]``        output     Metal3  2272.880       872.200
East   14     ``mv_data[23]``        output     Metal3  2272.880       873.880
East   15     ``mv_data[7]``         output     Metal3  2272.880       877.240
East   16     ``mv_data[29]``        output     Metal3  2272.880       881.440
East   17     ``mv_data[6]``         output     Metal3  2272.880       883.960
East   18     ``mv_data[14]``        output     Metal3  2272.880       888.160
East   19     ``mv_data[2]``         output     Metal3  2272.880       889.840
East   20     ``mv_data[30]``        output     Metal3  2272.880       890.680
East   21     ``mv_data[24]``        output     Metal3  2272.880       894.040
East   22     ``mv_data[21]``        output     Metal3  2272.880       897.400
East   23     ``mv_data[0]``         output     Metal3  2272.880       899.080
East   24     ``mv_data[16]``        output     Metal3  2272.880       902.440
East   25     ``mv_data[20]``        output     Metal3  2272.880       903.280
East   26     ``mv_data[28]``        output     Metal3  2272.880       905.800
East   27     ``mv_data[9]``         output     Metal3  2272.880       906.640
East   28     ``mv_data[8]``         output     Metal3  2272.880       907.480
East   29     ``mv_data[25]``        output     Metal3  2272.880       913.360
East   30     ``mv_data[4]``         output     Metal3  2272.880       914.200
East   31     ``mv_data[10]``        output     Metal3  2272.880       915.040
East   32     ``mv_data[22]``        output     Metal3  2272.880       915.880
East   33     ``mv_data[26]``        output     Metal3  2272.880       917.560
East   34     ``mv_data[19]``        output     Metal3  2272.880       918.400
=====  =====  =====================  =========  ======  =============  =============

=======  ======  =========  ===========  ==================  ==================
Net      Straps  Layer      Widths (um)  Centres x (um)      Span y (um)
=======  ======  =========  ===========  ==================  ==================
``VDD``  31      TopMetal1  2.2, 5       21.040 to 2252.240  21.300 to 1607.880
``VSS``  31      TopMetal1  2.2, 5       28.040 to 2245.240  21.300 to 1607.880
=======  ======  =========  ===========  ==================  ==================


Pins of the 64-site derivative
------------------------------

The derivative's die spans (0.04, 2.8) to (2,326.04, 1,664.18) um in its own frame, so its
LEF size is 2,326.04 x 1,664.18 um, 52.8 um wider and 37.8 um taller than the base's. Its
pins are placed from the base's floorplan by one rule: each signal pin keeps the base's
edge, layer and size, its distance along the edge from the die's lower left corner and its
depth from the edge. West and north pins therefore sit where the base has them, and east
pins keep their heights on the wider die's east edge. The pin bands are those of the
base, computed again on the derivative's core: west y from 859.8 to 955.8 um, east y from
760.1 to 940.1 um, and north x from 928.5 to 1,466.2 um. The supply nets have 31 straps of
``VDD`` and 32 of ``VSS`` on TopMetal1 at the base's pitch. The table is generated by
``flow/pin_order.py`` from the derivative's final DEF.

.. Generated by flow/pin_order.py from the final DEF of the n64 revision

=====  =====  =====================  =========  ======  =============  =============
Edge   Order  Pin                    Direction  Layer   Centre x (um)  Centre y (um)
=====  =====  =====================  =========  ======  =============  =============
West   1      ``pix_data[13]``       input      Metal3  0.400          860.440
West   2      ``pix_data[31]``       input      Metal3  0.400          861.280
West   3      ``pix_data[11]``       input      Metal3  0.400          862.120
West   4      ``pix_data[12]``       input      Metal3  0.400          862.960
West   5      ``pix_data[14]``       input      Metal3  0.400          863.800
West   6      ``pix_data[27]``       input      Metal3  0.400          864.640
West   7      ``pix_data[2]``        input      Metal3  0.400          865.480
West   8      ``pix_data[26]``       input      Metal3  0.400          866.320
West   9      ``pix_data[25]``       input      Metal3  0.400          867.160
West   10     ``pix_data[30]``       input      Metal3  0.400          868.000
West   11     ``pix_data[6]``        input      Metal3  0.400          868.840
West   12     ``pix_data[8]``        input      Metal3  0.400          869.680
West   13     ``pix_data[4]``        input      Metal3  0.400          873.880
West   14     ``pix_data[9]``        input      Metal3  0.400          874.720
West   15     ``pix_data[16]``       input      Metal3  0.400          875.560
West   16     ``pix_data[23]``       input      Metal3  0.400          876.400
West   17     ``pix_data[29]``       input      Metal3  0.400          877.240
West   18     ``pix_data[1]``        input      Metal3  0.400          878.080
West   19     ``pix_data[15]``       input      Metal3  0.400          878.920
West   20     ``pix_data[22]``       input      Metal3  0.400          879.760
West   21     ``pix_data[10]``       input      Metal3  0.400          880.600
West   22     ``pix_data[17]``       input      Metal3  0.400          881.440
West   23     ``pix_data[3]``        input      Metal3  0.400          882.280
West   24     ``pix_data[18]``       input      Metal3  0.400          883.120
West   25     ``pix_data[5]``        input      Metal3  0.400          883.960
West   26     ``pix_data[24]``       input      Metal3  0.400          884.800
West   27     ``pix_data[21]``       input      Metal3  0.400          885.640
West   28     ``pix_data[7]``        input      Metal3  0.400          886.480
West   29     ``pix_data[0]``        input      Metal3  0.400          887.320
West   30     ``pix_data[19]``       input      Metal3  0.400          888.160
West   31     ``pix_data[20]``       input      Metal3  0.400          889.000
West   32     ``pix_data[28]``       input      Metal3  0.400          889.840
West   33     ``pix_valid``          input      Metal3  0.400          929.320
West   34     ``clk_cam``            input      Metal3  0.400          931.000
West   35     ``pix_data[39]``       input      Metal3  0.400          931.840
West   36     ``pix_data[35]``       input      Metal3  0.400          932.680
West   37     ``pix_data[32]``       input      Metal3  0.400          933.520
West   38     ``pix_data[46]``       input      Metal3  0.400          934.360
West   39     ``pix_data[36]``       input      Metal3  0.400          935.200
West   40     ``pix_data[38]``       input      Metal3  0.400          936.040
West   41     ``pix_data[41]``       input      Metal3  0.400          936.880
West   42     ``pix_data[43]``       input      Metal3  0.400          937.720
West   43     ``pix_data[34]``       input      Metal3  0.400          946.120
West   44     ``pix_data[44]``       input      Metal3  0.400          946.960
West   45     ``pix_data[40]``       input      Metal3  0.400          948.640
West   46     ``pix_data[47]``       input      Metal3  0.400          949.480
West   47     ``pix_data[45]``       input      Metal3  0.400          950.320
West   48     ``pix_data[33]``       input      Metal3  0.400          951.160
West   49     ``pix_sof``            input      Metal3  0.400          952.000
West   50     ``pix_eol``            input      Metal3  0.400          952.840
West   51     ``pix_data[37]``       input      Metal3  0.400          953.680
West   52     ``pix_data[42]``       input      Metal3  0.400          954.520
West   53     ``rst_cam_n``          input      Metal3  0.400          955.360
North  1      ``rst_core_n``         input      Metal2  929.320        1663.820
North  2      ``scan_mode``          input      Metal2  930.280        1663.820
North  3      ``ring_in_data[7]``    input      Metal2  931.240        1663.820
North  4      ``ring_in_data[9]``    input      Metal2  932.200        1663.820
North  5      ``ring_in_data[11]``   input      Metal2  933.160        1663.820
North  6      ``ring_in_data[5]``    input      Metal2  934.120        1663.820
North  7      ``ring_in_data[4]``    input      Metal2  935.080        1663.820
North  8      ``ring_in_data[6]``    input      Metal2  936.040        1663.820
North  9      ``ring_in_data[2]``    input      Metal2  937.000        1663.820
North  10     ``ring_in_data[12]``   input      Metal2  937.960        1663.820
North  11     ``ring_in_data[8]``    input      Metal2  938.920        1663.820
North  12     ``clk_ring``           input      Metal2  939.880        1663.820
North  13     ``rst_ring_n``         input      Metal2  940.840        1663.820
North  14     ``ring_in_data[10]``   input      Metal2  941.800        1663.820
North  15     ``ring_in_data[13]``   input      Metal2  942.760        1663.820
North  16     ``ring_in_data[15]``   input      Metal2  943.720        1663.820
North  17     ``ring_in_data[14]``   input      Metal2  944.680        1663.820
North  18     ``ring_in_data[3]``    input      Metal2  945.640        1663.820
North  19     ``ring_in_data[0]``    input      Metal2  946.600        1663.820
North  20     ``ring_in_data[1]``    input      Metal2  947.560        1663.820
North  21     ``ring_in_valid``      input      Metal2  948.520        1663.820
North  22     ``ring_out_data[11]``  output     Metal2  949.480        1663.820
North  23     ``ring_out_data[15]``  output     Metal2  950.440        1663.820
North  24     ``ring_out_data[7]``   output     Metal2  951.400        1663.820
North  25     ``ring_out_data[10]``  output     Metal2  952.360        1663.820
North  26     ``ring_out_data[6]``   output     Metal2  953.320        1663.820
North  27     ``ring_out_data[1]``   output     Metal2  954.280        1663.820
North  28     ``ring_out_data[14]``  output     Metal2  955.240        1663.820
North  29     ``ring_out_data[4]``   output     Metal2  956.200        1663.820
North  30     ``ring_out_data[12]``  output     Metal2  957.160        1663.820
North  31     ``ring_out_data[2]``   output     Metal2  958.120        1663.820
North  32     ``ring_out_data[5]``   output     Metal2  959.080        1663.820
North  33     ``ring_out_data[3]``   output     Metal2  960.040        1663.820
North  34     ``ring_out_data[13]``  output     Metal2  961.000        1663.820
North  35     ``seq_busy``           output     Metal2  961.960        1663.820
North  36     ``ring_in_sop``        input      Metal2  962.920        1663.820
North  37     ``ring_out_data[0]``   output     Metal2  963.880        1663.820
North  38     ``ring_out_data[8]``   output     Metal2  964.840        1663.820
North  39     ``ring_out_data[9]``   output     Metal2  965.800        1663.820
North  40     ``ring_out_sop``       output     Metal2  966.760        1663.820
North  41     ``ring_out_valid``     output     Metal2  967.720        1663.820
North  42     ``seq_start``          input      Metal2  968.680        1663.820
North  43     ``seq_done``           output     Metal2  969.640        1663.820
North  44     ``clk_core``           input      Metal2  1180.840       1663.820
North  45     ``scan_out[3]``        output     Metal2  1374.760       1663.820
North  46     ``scan_out[2]``        output     Metal2  1375.720       1663.820
North  47     ``scan_out[9]``        output     Metal2  1376.680       1663.820
North  48     ``scan_out[4]``        output     Metal2  1378.600       1663.820
North  49     ``scan_out[5]``        output     Metal2  1380.520       1663.820
North  50     ``scan_out[1]``        output     Metal2  1382.440       1663.820
North  51     ``scan_out[8]``        output     Metal2  1384.360       1663.820
North  52     ``scan_out[7]``        output     Metal2  1385.320       1663.820
North  53     ``scan_out[0]``        output     Metal2  1386.280       1663.820
North  54     ``scan_out[6]``        output     Metal2  1387.240       1663.820
North  55     ``scan_en``            input      Metal2  1388.200       1663.820
North  56     ``scan_in[9]``         input      Metal2  1396.840       1663.820
North  57     ``scan_in[8]``         input      Metal2  1397.800       1663.820
North  58     ``scan_in[7]``         input      Metal2  1398.760       1663.820
North  59     ``scan_in[6]``         input      Metal2  1399.720       1663.820
North  60     ``scan_in[5]``         input      Metal2  1400.680       1663.820
North  61     ``scan_in[4]``         input      Metal2  1401.640       1663.820
North  62     ``scan_in[3]``         input      Metal2  1402.600       1663.820
North  63     ``scan_in[2]``         input      Metal2  1403.560       1663.820
North  64     ``scan_in[1]``         input      Metal2  1404.520       1663.820
North  65     ``scan_in[0]``         input      Metal2  1412.200       1663.820
East   1      ``mv_data[18]``        output     Metal3  2325.680       841.960
East   2      ``mv_data[12]``        output     Metal3  2325.680       843.640
East   3      ``mv_data[11]``        output     Metal3  2325.680       847.000
East   4      ``mv_data[15]``        output     Metal3  2325.680       857.080
East   5      ``mv_data[1]``         output     Metal3  2325.680       857.920
East   6      ``mv_data[31]``        output     Metal3  2325.680       858.760
East   7      ``mv_valid``           output     Metal3  2325.680       859.600
East   8      ``mv_data[5]``         output     Metal3  2325.680       860.440
East   9      ``mv_ready``           input      Metal3  2325.680       861.280
East   10     ``mv_data[17]``        output     Metal3  2325.680       862.960
East   11     ``mv_data[13]``        output     Metal3  2325.680       863.800
East   12     ``mv_data[3]``         output     Metal3  2325.680       871.360
East   13     ``mv_data[27]``        output     Metal3  2325.680       872.200
East   14     ``mv_data[23]``        output     Metal3  2325.680       873.880
East   15     ``mv_data[7]``         output     Metal3  2325.680       877.240
East   16     ``mv_data[29]``        output     Metal3  2325.680       881.440
East   17     ``mv_data[6]``         output     Metal3  2325.680       883.960
East   18     ``mv_data[14]``        output     Metal3  2325.680       888.160
East   19     ``mv_data[2]``         output     Metal3  2325.680       889.840
East   20     ``mv_data[30]``        output     Metal3  2325.680       890.680
East   21     ``mv_data[24]``        output     Metal3  2325.680       894.040
East   22     ``mv_data[21]``        output     Metal3  2325.680       897.400
East   23     ``mv_data[0]``         output     Metal3  2325.680       899.080
East   24     ``mv_data[16]``        output     Metal3  2325.680       902.440
East   25     ``mv_data[20]``        output     Metal3  2325.680       903.280
East   26     ``mv_data[28]``        output     Metal3  2325.680       905.800
East   27     ``mv_data[9]``         output     Metal3  2325.680       906.640
East   28     ``mv_data[8]``         output     Metal3  2325.680       907.480
East   29     ``mv_data[25]``        output     Metal3  2325.680       913.360
East   30     ``mv_data[4]``         output     Metal3  2325.680       914.200
East   31     ``mv_data[10]``        output     Metal3  2325.680       915.040
East   32     ``mv_data[22]``        output     Metal3  2325.680       915.880
East   33     ``mv_data[26]``        output     Metal3  2325.680       917.560
East   34     ``mv_data[19]``        output     Metal3  2325.680       918.400
=====  =====  =====================  =========  ======  =============  =============

=======  ======  =========  ===========  ==================  ==================
Net      Straps  Layer      Widths (um)  Centres x (um)      Span y (um)
=======  ======  =========  ===========  ==================  ==================
``VDD``  31      TopMetal1  2.2, 5       21.040 to 2305.040  21.300 to 1645.680
``VSS``  32      TopMetal1  2.2, 5       28.040 to 2298.040  21.300 to 1645.680
=======  ======  =========  ===========  ==================  ==================


Power
=====

The block has two supply nets, ``VDD`` and ``VSS``, each with one pin whose 31 shapes
lie on TopMetal1 and run north-south over the whole core: 29 straps 2.2 um wide at a
pitch of 75.6 um, with the straps of the two nets alternating, and the 5 um west and
east sides of the block's ring. Connect the chip's TopMetal2 grid to every strap of both
nets, with vias along its length. The block draws nothing on TopMetal2, which belongs to
the chip.

Static drop is limited to 3% of each rail from the chip's supply to any cell of the
block, and the drops of the two levels add. The block takes 0.5% of it, from its
TopMetal1 pins to its cells, and leaves 2.5% to the chip, from its supplies down to the
block's TopMetal1 pins. Sign-off measured 0.076% (0.91 mV) at 110 MHz, 0.079%
(0.95 mV) at 115 MHz, 0.067% (0.80 mV) in the 130 MHz grade and 0.064% (0.77 mV) in the
64-site derivative inside the block with the supply applied along every TopMetal1 pin
shape (run record *Release 1.6*), so the block keeps most of its share in reserve. The
grade draws 35.45 mW in the workload at 130 MHz and the derivative 39.57 mW at
110 MHz, against 31.73 mW for the base at 110 MHz; the decoupling cells' leakage is about
0.07 mW of each. The drop figures do not include the drop along a TopMetal1 strap between the chip's vias, so count it in the chip's
share, or feed each strap at short intervals.

Where the chip runs TopMetal2 over the block, including its own straps and rings, it
must keep 5 um between two TopMetal2 lines where one of them is wider than 5 um and they
run side by side for more than 50 um (the kit's rule TM2.bR). The block adds no
TopMetal2 shape to any such pair, and its own check found none in its layout.


Row fill, decoupling cells and density
======================================

From release 1.3 the free sites of every database's rows hold the kit's decoupling cells
``sg13g2_decap_8`` (7 sites) and ``sg13g2_decap_4`` (4 sites), placed before the
detailed route so that the router keeps clear of their Metal1 supply fingers, and 2- and
1-site fill cells where no decoupling cell fits: in gaps under 4 sites and in the
remainder of wider ones. No rule kept them out of a gap where one fits, and DRC and LVS
are clean with them in. They hang on the one supply pair of the rows, ``VDD`` and
``VSS``. Their leakage is in the power figures (0.08 mW in the base's workload run,
against 0.02 mW without them), and they are left out of the utilization figures and of
the hand-off netlist, as the fill cells are.

.. list-table:: Decoupling cells of each database (route stage's fill report, release-1.6 build)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 110 MHz base
     - 115 MHz revision
     - 130 MHz grade
     - 64-site derivative
   * - Decoupling cells (7-site, 4-site)
     - 89,600 (79,431, 10,169)
     - the base's, all in place
     - 90,388 (79,895, 10,493)
     - 93,022 (81,657, 11,365)
   * - Area
     - 1,082,640 um2
     - 1,082,640 um2
     - 1,090,884 um2
     - 1,119,592 um2
   * - Share of the free sites (supply pair ``VDD``/``VSS``)
     - 94.14% of 633,809
     - 94.14% of 633,809
     - 94.25% of 637,886
     - 93.77% of 658,057
   * - Free sites left to fill cells: gaps under 4 sites; remainders
     - 13,370; 23,746
     - the base's
     - 13,139; 23,510
     - 14,943; 26,055

The block carries no metal fill on any layer, so the metal and active density over the
block is left to the chip. Run the chip's fill over the block's area together with the
rest of the die, on the merged GDS. Sign-off did not check density (run record *Release
1.0*).


Site-table map
==============

Software reaches the site table and the maps through the ring. Site (r, c) has index
s = 32r + c. Its threshold is in THRESHOLD word 0x1000 + 16r + c/2 (c/2 rounded down),
in bits 15:0 when c is even and bits 31:16 when c is odd. Its last sum is at the same
offset from 0x1200 in SUM. The target map and the occupancy map hold row r in one word,
with bit c for column c. The hand-off file ``site_map.csv`` lists all 1,024 sites with
these words and bits, written from the reference model's site numbering and map rule
and the register addresses of the RTL.

The bench checks this rule against the RTL through the ring in the run ``run_ends``:
every site gets its own threshold, written over the ring as all 512 THRESHOLD words,
each site's sum lies within 300 counts of its threshold, and the bench then reads all
32 OCC_MAP rows and nine SUM words, word 511 among them, and compares them with the
model. The runs ``regions`` (every map row and one exact SUM word for 1 x 1 and 4 x 4
regions) and ``ring`` read the same words. A swapped half word or a permuted word
address on either the threshold or the sum side fails all three runs.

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

.. list-table:: Columns of site_map.csv
   :header-rows: 1
   :widths: 26 74

   * - Column
     - Content
   * - ``site``, ``row``, ``column``
     - Site index s = 32r + c, and r and c
   * - ``threshold_word``, ``sum_word``
     - Word addresses in THRESHOLD and SUM
   * - ``bits``
     - Half of both words that holds the site
   * - ``target_map_word``, ``occ_map_word``, ``occ_bit``
     - Words of the site's row in TARGET_MAP and OCC_MAP, and the site's bit in them

Thresholds and sums live in SRAM and are not cleared by any reset. Load all
thresholds after power-up, before the first run.


Scan
====

The block has full scan with mux-D flops in ten chains split by clock, and no chain
crosses clock domains. In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1, every
clock runs at 25 MHz from its own port, every clock gate is open, and each reset acts
directly from its port. *Occupancy imager and rearrangement assigner*, section Modes,
describes the modes.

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
     - 1,311 or 1,312 flops (base, 115 MHz revision and 130 MHz grade)
   * - 8
     - ``clk_cam``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 141 flops
   * - 9
     - ``clk_ring``
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 116 flops

The chains are stitched by location after global placement, so a new layout can change
their order and, by a few flops, the split of the core flops between the eight core
chains, as the 130 MHz grade's does. The hand-off netlist of each database holds its
chains as stitched. In the shift constraints every port has 16 ns of the 40 ns period
outside the block, and sign-off met shift setup with +16.438 ns in the base (run record
*Release 1.0*) and +17.155 ns in the 130 MHz grade (run record *Release 1.1*). The
project's scan shift simulation of the routed netlist passed a pattern through all ten
chains unchanged. No test patterns are delivered, and there is no capture mode in
sign-off, so generate and time the patterns from the hand-off netlist.


Memories and their test
=======================

The 14 SRAM macros have no built-in self-test here. Their BIST and delay pins are tied
inside the block as the table gives, so no port of the block reaches them, and scan
covers only the logic around the macros. Test the memories functionally: THRESHOLD and
SUM can be written and read over the ring, and the other macros are exercised only by
runs.

.. list-table:: Tied macro pins
   :header-rows: 1
   :widths: 36 14 50

   * - Pins
     - Tied to
     - Macros
   * - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``,
       ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
     - All, on every port
   * - ``A_DLY``, ``B_DLY``
     - 1
     - All, on every port, as the datasheet asks
   * - ``A_BM``
     - All 1
     - Cost banks, move buffer, THRESHOLD table, pixel buffer write port
   * - ``B_BM``
     - All 1
     - Pixel buffer read port
   * - ``A_REN``, ``B_WEN``, ``B_DIN``
     - 0
     - Pixel buffer, whose port A only writes and port B only reads

The SUM table and the row table take their byte masks from the logic, because they
write half words and single fields.


Hand-off views
==============

``make handoff`` builds the views of all four databases, each from the final layout that
its own sign-off run judged. It fails if a layout is not the one in the sign-off record, if
sign-off's parasitics are missing, if the 115 MHz revision or the 130 MHz grade does not
have the same pins as the base (name, edge, place, layer and size of every pin shape), if
the derivative's pins differ from the base's in name, edge, order, layer or size, or if
section Pin order does not hold the pins of the base and of the derivative. It writes the views under
``build/handoff/``, and nothing there is kept in the repository.

.. list-table:: Folders
   :header-rows: 1
   :widths: 24 76

   * - Folder
     - Content
   * - ``base/``
     - Views of the 110 MHz base
   * - ``eco115/``
     - Views of the 115 MHz revision
   * - ``grade130/``
     - Views of the 130 MHz grade
   * - ``n64/``
     - Views of the 64-site derivative
   * - ``logs/``
     - Logs of the router sessions that wrote the LEF, the netlist and the Liberty views

.. list-table:: Files of each database
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``ora_top.gds``
     - Layout with the cell and macro layouts merged, the GDS that sign-off checked
   * - ``ora_top.lef``
     - Abstract with the outline, the pins, and obstructions over the whole block on
       Metal1 to Metal5 and TopMetal1
   * - ``ora_top_slow_1p08V_125C.lib``, ``ora_top_typ_1p20V_25C.lib``,
       ``ora_top_fast_1p32V_m40C.lib``
     - Timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C) corners
   * - ``ora_top.v``
     - Verilog of the routed block with the scan chains stitched, without filler cells
   * - ``ora_top_slow_1p08V_125C.spef``, ``ora_top_typ_1p20V_25C.spef``,
       ``ora_top_fast_1p32V_m40C.spef``
     - Parasitics that sign-off extracted at each corner and timed with
   * - ``ora_top.func.sdc``, ``ora_top.shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes. Those of the 115 MHz revision and
       the 130 MHz grade set the core period to 8.6957 ns and 7.6923 ns ahead of the
       default.
   * - ``pin_order.csv``, ``pin_order.rst``
     - Every pin shape with its edge, place, layer, centre and size, and the table of
       section Pin order
   * - ``site_map.csv``
     - The site-table map of section Site-table map
   * - ``source.txt``
     - Layout, sign-off run and verdict, and the checksums of the DEF and GDS that the
       views come from
   * - ``SHA256SUMS``
     - Checksums of the files above

Each Liberty view is written in a router session of its own with only its corner
loaded, on sign-off's parasitics at that corner, from the database's functional
constraints without their driving cells. A session with several corners would give
the fast view the slow clock-to-output, and a driving cell would count into every arc.
The models leave out path exceptions that name ``-to`` or ``-through``, which makes them
tighter than the block. The constraint files source the port-budget helper of the
sign-off installation, whose ``at_mean_arrival`` refers each port delay to the register
nearest its clock's mean arrival. Outside that installation, time the block's ports from
the Liberty views.
