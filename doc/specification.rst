===========================================
Occupancy imager and rearrangement assigner
===========================================

``ora_top`` takes camera frames of a 32 x 32 trap grid, decides which sites hold an
atom, and computes the moves that bring loaded atoms onto a target pattern at the least
total squared distance. It is one flat block in IHP SG13G2 with 14 SRAM macros. The core
clock runs at 110 MHz in the base database and at 115 MHz in the database that a timing
ECO derives from the routed base. You program the block over the register ring, start
each run from the sequencer and receive the moves as a stream of 32-bit descriptors.
What you see at the ports and registers is specified in *ora_top interface*.


Data flow
=========

A frame enters at the west edge as 48-bit beats of four 12-bit pixels on ``clk_cam``.
The pixel buffer, a dual-clock FIFO of 512 beats, carries the beats into ``clk_core``.
The imager reads one beat in each core cycle and thereby takes in a frame at four pixels
per core cycle. It drains the buffer at all times and discards frames while no run is
armed. A run that the sequencer starts with ``seq_start`` takes the next frame that
begins with ``pix_sof``.

For each of the 1,024 sites, the imager adds the pixels of the region of interest around
the site, compares the sum with the threshold of the site, writes the sum into the site
table and writes the result into the occupancy map. The map is ready when the last site
row is done. An image-only run ends there. A full run goes on through four more steps:

#. Compaction scans both maps and lists the sources and the targets.
#. Cost fill writes the squared distance of each source and target pair into eight cost
   banks, eight costs per cycle.
#. The assignment engine solves the assignment with a shortest-augmenting-path Hungarian
   method on dual potentials.
#. The move emitter writes one descriptor per pair into the move buffer, which streams
   them east over valid/ready.

A full run ends when the solver has handed its last pair to the emitter and the emitter
has written the last descriptor into the move buffer.

Each unit is one module named ``ora_<unit>``. SRAMs, clock gates, synchronizers and
reset synchronizers sit behind wrappers (``ora_sram_*``, ``ora_clock_gate``,
``ora_sync``, ``ora_reset_sync``), and no other module instantiates a kit cell.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Job
     - State
   * - ``ora_pixel_buffer``
     - Dual-clock FIFO with Gray pointers and a count of dropped beats
     - Two 2P 512x32, write side in ``clk_cam``
   * - ``ora_imager``
     - Region sums, threshold compare, site-table and map writes
     - 32 column accumulators of 16 bits
   * - ``ora_site_table``
     - Thresholds and last sums, two sites a word, imager first and ring second
     - Two 1P 512x32
   * - ``ora_occupancy_map``, ``ora_target_map``
     - 1,024-bit maps, read one row at a time
     - Flops
   * - ``ora_compactor``
     - A counting scan and a listing scan of both maps, row and column lists
     - Coordinate lists in flops
   * - ``ora_solver``
     - Cost fill and phase control, merge, row table access, pair queue
     - One 1P 64x64
   * - ``ora_solver_lane`` (8)
     - Cost of its columns, column compare, running lane minimum, column registers
     - Registers of N/8 columns
   * - ``ora_cost_bank`` (8)
     - Bank wrapper with the fill and solve address steps
     - One 1P 512x16
   * - ``ora_move_emitter``
     - Descriptors, move buffer, valid/ready stream
     - One 1P 256x32
   * - ``ora_ring_node``
     - Ring packets and one outstanding register access
     - ``clk_ring``
   * - ``ora_regs``
     - Configuration, status and indirect memory access
     - ``clk_core``
   * - ``ora_control``
     - Sequencer handshake, run phases, configuration copy
     - Run state


Imaging
=======

Site (r, c), with r and c from 0 to 31, owns a region of ``roi_w`` pixel columns by
``roi_h`` lines. Its first column is x0 + c * pitch_x and its first line is
y0 + r * pitch_y, with columns and lines numbered as *ora_top interface*, section Pixel
stream, describes. The run takes its geometry from its copy of GRID_ORIGIN and
GRID_PITCH.

.. list-table:: Geometry fields
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Range
     - Values outside the range
   * - ``roi_w``, ``roi_h``
     - 1 to 4
     - Cannot be written, because the fields hold the size minus one in 2 bits
   * - ``pitch_x``
     - 4 to 63
     - 0 to 3 act as 4
   * - ``pitch_y``
     - 1 to 63
     - Values below ``roi_h`` act as ``roi_h``
   * - x0, y0
     - 0 to 4,095
     -

Because ``pitch_x`` is at least 4 and a region is at most 4 pixels wide, regions do not
overlap within a line, and at most one region ends in a beat. Because ``pitch_y`` is at
least ``roi_h``, no two site rows share a line, and 32 column accumulators hold all
partial sums of the site row in progress.

A region holds at most 4 x 4 = 16 pixels of at most 4,095 counts. A sum is therefore at
most 16 x 4,095 = 65,520, which fits the 16 bits of a site-table half word (65,535)
without wrapping. Thresholds have the same 16 bits. A site is loaded when its sum is at
least its threshold.

When the region of a site is complete, the imager reads the threshold word of the site
and writes the sum into the SUM table in the same cycle. Two cycles later it compares
and writes the bit into the occupancy map. The threshold is read at that moment and is
not copied at ``seq_start``. The map is cleared when the armed frame starts and is ready
when site row 31 is complete and the pipeline has drained. A frame that ends early or
loses a beat ends the run with an error status, as *ora_top interface*, section Frames,
describes.

Site table
----------

Each table word holds two sites, laid out as *ora_top interface*, section Registers,
gives. The imager writes a sum as one half word under a write mask. A register access to
THRESHOLD or SUM is handed to the site table as a request that ``ora_regs`` holds until
the table answers with a one-cycle acknowledge. The table serves the access in the first
cycle in which the imager does not use the tables, and the acknowledge, with the read
data, follows two cycles later. A register access waits while the imager finishes a site
in every cycle, at most until site row 31 of the frame is complete (1,024 cycles). A SUM
write is refused by ``ora_regs`` and never reaches the table.


Compaction
==========

A site is a source when it is loaded, lies inside the source window of the run and is
not in the target map. A site is a target when it is in the target map and is not
loaded. An atom that already sits on a target stays there, and a loaded target receives
no second atom.

Compaction makes two scans of both maps in raster order, row 0 column 0 first. The
first scan reads one map row per cycle and adds up the sources and the targets of each
row. The counts are then limited to N = ``ASSIGN_SIZE``, two status flags record
that more were found, and the rows are chosen. When there are no more sources than
targets, the sources give the rows and the targets give the columns. Otherwise the
targets give the rows. The second scan writes each site straight into the row list or
the column list, up to two sites per cycle for each list, and holds a map row until both
lists have taken its sites. It stops when both lists are full or the last map row has
been read. Both lists therefore hold the first sites in
scan order.

Every row is assigned, so a run has nr = min(n_src, n_tgt) pairs. When the counts
differ, the solve is rectangular with nc = max(n_src, n_tgt) columns. Columns nc to
N - 1 are masked in the lanes and cannot win. A full run with nr = 0 writes no
descriptor and ends after compaction.


Cost fill
=========

The cost of row i and column j is the squared distance between their sites,
dr\ :sup:`2` + dc\ :sup:`2`. Both offsets are at most 31, so a cost is at most
2 x 31\ :sup:`2` = 1,922 and needs 11 bits (up to 2,047). It is stored in a 16-bit bank
word with the upper five bits zero.

Bank b, from 0 to 7, holds column j = 8k + b of row i at word 8i + k, for k from 0 to
N/8 - 1. Each bank delivers one word in each cycle of a row step, and lane b owns the
columns of bank b. Each lane computes the costs of its columns from the site
coordinates, so cost fill writes one word into each bank per cycle and takes nr x N/8
cycles, at most N\ :sup:`2`/8. Cost fill also clears the row table word of each row. The
banks keep all 512 words whatever N is.


Assignment solve
================

The solver adds the rows one at a time in list order, i = 0 to nr - 1. Adding a row is a
phase. A phase grows a tree of rows and columns from the new row by row steps until the
tree reaches a free column, and then moves the assignments along the path that it found.

Each row has a potential u and each column a potential v. The row table holds u in bits
10:0 and the assigned column in bits 16:11 of the word of each row. The lanes hold, for
each of their columns, v, the distance, the tree flag, the predecessor and the assigned
row.

Row step
--------

A row step scans a row i that joined the tree at distance d\ :sub:`i`, which is 0 for
the new row. For each column j below nc and outside the tree, the lane forms the
candidate d\ :sub:`i` + a[i][j] - u\ :sub:`i` - v\ :sub:`j`. The distance of the column
is replaced, and row i recorded as its predecessor, only when the candidate is strictly
smaller. Each lane keeps the minimum distance over its columns outside the tree, and the
merge picks the least of the eight lane minima. The winning column joins the tree at its
distance. If the column is free, the phase ends. Otherwise the row assigned to it is
scanned in the next row step.

The row-step loop is the critical structure of the block, and its schedule is fixed. E
is the clock edge at which the banks latch the address of the last word of a row.

.. list-table:: Row-step schedule
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Step
     - Place
   * - E + 1
     - Cost word captured in the register at the bank's output pins
     - Beside each bank
   * - E + 2
     - Candidate, compare and running lane minimum with its column and row
     - Lane
   * - E + 3
     - Merge of the eight lane minima, giving the distance, the column and its row
     - Centre of the bank row
   * - E + 4
     - Address registers load the next row's first word, and the row table is read
       for the next row's potential
     - Beside each bank
   * - E + 5
     - Banks latch the next row's first address
     -

The next row's first read is latched five cycles after the last read of the previous
row. A row step reads N/8 words from each bank and takes N/8 + 4 cycles, which is 10
cycles at N = 48 and 12 at N = 64. The potential of the next row reaches the lanes by
E + 6, one cycle before its first compare. The 64-way lookup from the winning column to
its row is split in two, an 8-way pick inside each lane at E + 2 and an 8-way pick in
the merge at E + 3, and no stage sees 64 inputs.

Lazy potentials and the phase end
---------------------------------

No potential changes during a phase. Let D be the distance at which the phase reaches
its free column and d\ :sub:`j` the distance at which column j joined the tree. When the
phase ends:

* the potential of the new row rises by D,
* the potential of each tree column j falls by D - d\ :sub:`j`,
* the potential of the row assigned to tree column j rises by D - d\ :sub:`j`.

The potential of a tree row was read from the row table when the row was scanned and is
kept in the lane registers of its column. The write-back therefore needs no row-table
read, and no column register needs a subtractor in each step.

A phase of s row steps ends in three parts. The solver writes the potential of the new
row and then grants the tree columns one per cycle, lowest lane first. Each granted lane
lowers the potential of its column and hands the raised potential of the column's row to
the row table, which is written three cycles after the grant. The augmenting walk then
follows the predecessors from the free column back to the new row, with one row-table
write per cycle, and assigns each column on the path to the row that reached it. The
tree holds s - 1 assigned columns and the walk at most s columns, so the phase ends
within 2s + 3 cycles. Since s is at most k for the phase that adds the k-th row, that is
2k + 3 cycles, against 2k + 8 in the plan. A read-modify-write of the row table would
cost three cycles per step and take the worst solve past the limit.

Tie rules
---------

The reference model (``model/ora_model.py``) decides the expected pairs, and the RTL
must produce the same pairs, not only the same total cost. Four rules fix every choice:

#. The distance of a column is replaced only by a strictly smaller candidate. The first
   row that reaches a distance stays the predecessor of the column.
#. Among equal distances the lowest column index j wins. Inside a lane the lowest word
   k wins, and the merge compares the key {distance, k, b}, which orders equal distances
   by j = 8k + b. Ordering by lane first would pick column 40 over column 1 at N = 48.
#. Rows are added in list order, i = 0 to nr - 1.
#. Compaction chooses the side that gives the rows as described above.

Value ranges
------------

The ranges below hold for any instance with costs from 0 to 1,922. A free column keeps
v = 0 and reduced costs a - u - v stay non-negative, which bounds each u by the cost to
a free column. Column potentials only fall, and a column whose potential has left 0 is
assigned with u + v = a on its pair. The final distance D of a phase equals the rise of
the optimal total cost when the row is added, which lies between 0 and 1,922 because the
new row can always take a free column. The reference model prints these bounds together
with the ranges reached over its survey of random and adversarial instances.

.. list-table:: Solver value ranges
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Range
     - Bits needed
     - RTL width
   * - Cost a
     - 0 to 1,922
     - 11 unsigned
     - 11 (bank word 16)
   * - Row potential u
     - 0 to 1,922
     - 11 unsigned
     - 11
   * - Column potential v
     - -1,922 to 0
     - 12 signed
     - 11, holding -v
   * - Reduced cost a - u - v
     - 0 to 3,844
     - 12 unsigned
     - Not stored
   * - Settled distance d, D
     - 0 to 1,922
     - 11 unsigned
     - 13
   * - Candidate d + a - u - v
     - 0 to 5,766
     - 13 unsigned
     - 13, formed in a 15-bit sum

The lanes keep -v as an 11-bit magnitude, because column potentials do not rise above
zero. A distance register has 13 bits, and the value 8,191 marks a column not yet
reached, which no candidate can equal because candidates stay below 5,767. The compares
work on 15-bit sums, in which no intermediate value wraps.

Solve time
----------

The phase that adds the k-th row takes at most k row steps, because the tree holds at
most k - 1 assigned columns before it reaches a free one. A full N x N solve takes at
most N(N + 1)/2 row steps of N/8 + 4 cycles (section Row step). The phase ends add at
most the sum of 2k + 3 over k = 1 to N, which is N(N + 1) + 3N cycles. Compaction and
emission take about 400 cycles, an estimate that the model also uses. The reference
model computes these bounds for each allowed N and prints them, and the table gives
them.

.. list-table:: Worst-case solve in core cycles
   :header-rows: 1
   :widths: 10 14 14 12 14 14 11 11

   * - N
     - Row steps
     - Step cycles
     - Cost fill
     - Phase ends
     - Compaction, emission
     - Total
     - Margin to the limit
   * - 48 (built)
     - 1,176
     - 11,760
     - 288
     - 2,496
     - 400
     - 14,944
     - 21,056
   * - 64
     - 2,080
     - 24,960
     - 512
     - 4,352
     - 400
     - 30,224
     - 5,776

The requirement is a full 64 x 64 solve within 36,000 core cycles after the occupancy
map is ready. The built block solves at most 48 x 48 and stays within 14,944 cycles. At
N = 64 the bound of 30,224 cycles would still meet the limit. The times below are the
cycle counts at the 110 MHz and 115 MHz periods.

.. list-table:: Worst-case solve time
   :header-rows: 1
   :widths: 40 20 20 20

   * - Solve
     - Core cycles
     - At 110 MHz (us)
     - At 115 MHz (us)
   * - N = 48, bound of the model
     - 14,944
     - 135.9
     - 130.0
   * - N = 48, measured by the bench
     - 13,605
     - 123.7
     - 118.3
   * - N = 64, bound of the model
     - 30,224
     - 274.8
     - 262.8
   * - Limit
     - 36,000
     - 327.3
     - 313.0

The measured figure comes from the bench run ``worst_solve`` at 110 MHz, recorded in
*Whole sign-off of the 110 MHz base*. That run solves the model's case ``near_worst``,
whose 1,176 row steps reach the bound at N = 48. The measurement stays 1,339 cycles
below the model's bound, because each augmenting walk in the case is far shorter than
its bound of k columns, and compaction and emission take less than the 400 cycles
allowed for them. Section Throughput figures gives how the bench measures the figure.
The model counts the row steps of each solve, and each solve case carries that count for
the bench to compare.


Move emission
=============

After the last phase the solver reads the row table in row order, i = 0 to nr - 1, and
queues the assigned columns as pairs for the emitter. The emitter looks up the two sites
of each pair, computes the cost from them and writes one descriptor into the move buffer
four cycles after it accepts the pair, with ``last`` set on the final pair. The source
fields always name the site of the atom and the destination fields the target, whichever
side gave the rows.

The move buffer is one 256-word macro with a single port. Writes take the port first,
and the stream reads it in the cycles without a write. Up to four descriptors are read
ahead of the stream, into the output register and a queue of three words. The emitter
reserves a buffer word for each pair that it accepts and accepts no pair while 256 words
are reserved and not yet read, so the solver waits behind a full buffer. *ora_top
interface*, section Move stream, gives how many descriptors can wait. A run ends when
its last descriptor is written into the buffer, not when it leaves, so the buffer can
hold the descriptors of several runs (five runs of 48 pairs).


Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 32 12 14 28

   * - Clock
     - Functional
     - Shift
     - Reset
     - Reaches
   * - ``clk_core``
     - 110 MHz (9.0909 ns), 115 MHz (8.6957 ns) after the ECO
     - 25 MHz
     - ``rst_core_n``
     - Everything not listed below
   * - ``clk_cam``
     - 85 MHz (11.7647 ns)
     - 25 MHz
     - ``rst_cam_n``
     - Write side of the pixel buffer and the write ports of its macros
   * - ``clk_ring``
     - 25 MHz (40 ns)
     - 25 MHz
     - ``rst_ring_n``
     - Ring node and the ring side of the register handshake

The three clocks are asynchronous to each other. The pixel buffer passes its write
pointer to the core and its read pointer to the camera side as Gray codes through
two-stage synchronizers. The count of dropped beats is kept as a Gray code in
``clk_cam`` and synchronized into ``clk_core``. A register access crosses from the ring
to the core as a toggle with held address and data, and its response returns as a toggle
with held data. The ring node loads the address and data from flits 1 to 3 and the write
flag with flit 3, at the edge that flips the toggle. None of them loads while the node
is in reset or while the core may still take the request, so a packet that arrives
during a ring reset cannot change an access that the core's copy of that reset has not
yet abandoned. Reset levels and the ready flag of the camera side pass through two-stage
synchronizers. The constraints bound each crossing to one core period, which keeps the
skew between Gray bits below one read-side cycle.

Reset structure
---------------

Each reset port is asserted asynchronously in its own domain and released through a
two-stage reset synchronizer. Where a reset must also clear part of another domain that
keeps running, its level passes through a two-stage synchronizer in that domain, for
assertion as well as release, and acts there as a synchronous clear.

The site tables keep their words through every reset, so the core reset reaches every
register that can drive their macro pins in step with ``clk_core``. A two-stage copy of
``rst_core_n`` in ``clk_core`` (``u_core_in_tables``) is the synchronous clear of the
site tables' access registers and of the imager's sum-write stage, and it is the reset
of the imager, the register block, the read side of the pixel buffer and the core's
copies of the camera and ring resets. All of these are cleared after the same
``clk_core`` edge, so no edge before it sees a partly cleared state, an SRAM access that
has started finishes, and the pins of the site-table macros change only at edges. The
rest of the core (run control, maps, compaction, solver and move emitter) is cleared at
once by the core's reset synchronizer, which keeps ``seq_busy``, ``seq_done`` and
``mv_valid`` at their reset values while ``rst_core_n`` is low. Of that logic, only the
arm strobe of the imager can reach the registers at a site-table pin by the third edge
after the fall, the last edge that can still load an access that the tables carry out.
It can only move the imager between its idle and armed states, and both keep the column
accumulators cleared. In ``scan_mode`` each synchronized reset and each copy is replaced
by its port, which keeps shifting from pulsing a reset.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 14 30 14 42

   * - Reset
     - Own domain
     - Copies in
     - What the copies clear
   * - ``rst_cam_n``
     - Write side of the pixel buffer and the drop count
     - ``clk_core``
     - Read side of the pixel buffer and the frame in progress in the imager
   * - ``rst_core_n``
     - All core state (run, registers, maps and status). The imager, the register
       block, the read side of the pixel buffer and the site tables' access registers
       through the copy in step with ``clk_core``
     - ``clk_cam``, ``clk_ring``
     - Write side of the pixel buffer and the drop count, and in the ring node the
       outstanding access, while new requests are refused
   * - ``rst_ring_n``
     - Ring node and the ring side of the handshake
     - ``clk_core``
     - Core side of the handshake. A site-table access that the core has handed to the
       table, served or still waiting, finishes first, and the next access waits for it.

Either pixel-side reset clears both pointers of the pixel buffer and both synchronized
copies, and beats are dropped until both sides are released. A camera reset clears the
write pointer and the drop count at once, so a synchronizer sample in ``clk_core`` can
hold a mix of their old and new Gray bits. The read side takes the write pointer
through a third stage and DROP_COUNT takes the drop count through two more stages, which
gives the camera reset level two core cycles of margin to clear both before a mixed
value can put out a beat or reach DROP_COUNT. After a core reset,
``seq_busy`` stays high until the camera side reports that it stores beats again, so the
first run cannot start on a buffer that is still being flushed. A ring reset does not
change a run, because the core works from the copy of the configuration that it
takes at the start of the run. When resets overlap, each domain stays cleared until the
last reset that clears it has been released.

The ring node's copy of the core reset is not cleared by the ring reset. It samples
``rst_core_n`` on every ``clk_ring`` edge, and the minimum ring reset fills both of its
stages. The node therefore knows the state of the core when it leaves reset and accepts
an access in its first cycle.

A reset must stay low for four periods of the slowest clock that it clears, and each of
those clocks must run meanwhile. A level of that length is sampled by at least three
edges of each clock that it clears. Even when the first edge falls into the metastable
window, each two-stage synchronizer then holds its clear for at least two cycles, enough
for a started SRAM access to finish and the state behind it to clear. A shorter pulse
can be missed by one domain and clear only one side of a crossing. The minimum lengths
in nanoseconds, and what each port does during and right after each reset, are given in
*ora_top interface*, section Resets.


Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 10 12 22 20 26

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
     - Clock gates
     - Reset synchronizers
   * - ``func``
     - 0
     - 0
     - Functional frequencies
     - Enabled by the logic
     - Active
   * - ``shift``
     - 1
     - 1
     - 25 MHz, each from its own port
     - All open
     - Bypassed from the ports

There is no capture mode in sign-off.


Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 34 7 19 18

   * - Role
     - Macro
     - Count
     - Size (um)
     - Orientation
   * - Pixel buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 685.49 x 219.77
     - Facing pair, MX below and N above
   * - Site table (thresholds, sums)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - 416.64 x 191.34
     - N, pins down
   * - Cost banks
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 8
     - 236.80 x 191.34
     - MX, pins up
   * - Row table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
     - N, pins down
   * - Move buffer
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - N, pins down

The macros cover 923,200 um\ :sup:`2`. Their pins lie on one long edge in Metal2, and
they block Metal1 to Metal4. Only Metal5 crosses them, horizontally. No macro is
rotated. The ``*_DLY`` pins are tied to 1, the BIST pins to 0 and unused byte masks to
1. The macros of the pixel buffer are written in ``clk_cam`` on port A and read in
``clk_core`` on port B. The other twelve are clocked by ``clk_core``.

Read budget
-----------

The figures below come from the kit's Liberty tables for the macros at the slow corner
(1.08 V, 125 C) and are estimates until the routed design is timed. Across the tables a
512-word read takes 6.25 ns (512x16, fastest input slew and least load) to 6.86 ns
(2P 512x32, largest slew and load). The margin is the period less the read with a 5%
late derate, less the setup uncertainty of 0.2727 ns (3% of the 110 MHz period, kept in
the ECO), less the 0.38 ns setup of a scan flop. The read column gives the read at a
clock slew of 0.1 ns into 10 fF, as a register at the pins sees it.

.. list-table:: Read margins at the slow corner
   :header-rows: 1
   :widths: 30 18 26 26

   * - Macro
     - Read (ns)
     - Margin at 110 MHz (ns)
     - Margin at 115 MHz (ns)
   * - 2P 512x32
     - 6.62
     - 1.48
     - 1.09
   * - 1P 512x32
     - 6.44
     - 1.67
     - 1.28
   * - 1P 512x16
     - 6.31
     - 1.81
     - 1.41
   * - 1P 64x64
     - 5.22
     - 2.95
     - 2.56
   * - 1P 256x32
     - 5.19
     - 2.99
     - 2.59

At the worst corner of its table the 2P read of 6.86 ns leaves 1.23 ns at 110 MHz and
0.84 ns at 115 MHz. A 512-word read leaves no room for logic, and each read port is
therefore captured by a register at its pins with nothing between.

Hold budget
-----------

The macro inputs have setup times below zero. At a clock slew of 0.1 ns, address inputs
need 0.89 ns of hold at the slow corner and 0.38 ns at the fast corner, and data inputs
need 0.73 to 1.04 ns and 0.28 to 0.39 ns. A launching flop gives at least 0.33 ns (slow)
and 0.155 ns (fast) from its clock, and one ``sg13g2_dlygate4sd3_1`` adds 0.61 ns (slow)
and 0.28 ns (fast). The check below applies a 5% early derate to the data path and adds
the 50 ps hold uncertainty.

.. list-table:: Hold margin on a macro address input
   :header-rows: 1
   :widths: 28 24 24 24

   * - Delay cells
     - Arrival, slow (ns)
     - Margin, slow (ns)
     - Margin, fast (ns)
   * - One
     - 0.89
     - -0.05
     - -0.01
   * - Two
     - 1.47
     - 0.53
     - 0.26

One delay cell covers the slow-corner hold by about 40 ps before derate and uncertainty
and fails after them. Most of the roughly 600 driven macro inputs therefore need two
cells, about 1,200 in all by the plan. The widest data inputs (64x64 and 2P 512x32) keep
0.38 ns with two cells. The hold repair of the clock-tree stage, which works at the fast
corner with a 0.1 ns margin, inserts about 1,300 to 1,600 hold buffers in the current
flow, and the repair after routing adds a few hundred more. The final count comes from
the first whole sign-off run.


Floorplan
=========

The die is a 1.4:1 rectangle, and the core is inset 35 um on each side for the power
ring. The core is sized for 56% starting utilization, counted as the area of all
instances of the scan-inserted netlist, macros included, over the core area. The die
height H then solves (1.4H - 70)(H - 70) = core area. The floorplan script takes the
cell area from the synthesized netlist with scan flops counted in place of plain ones,
solves for H and rounds the core up to whole rows and sites.

The outline was fixed at RTL freeze from the frozen netlist at N = 48, as 411 rows of
4,590 sites. The layout flow now takes these numbers as given.

.. list-table:: Outline
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells
     - 987,224 um\ :sup:`2`
   * - Macros
     - 923,192 um\ :sup:`2`
   * - Core area
     - 2,203.2 x 1,553.6 um = 3,422,847 um\ :sup:`2`
   * - Die
     - 2,273.2 x 1,623.6 um
   * - Starting utilization
     - 1,910,416 / 3,422,847 = 55.8%
   * - Cell density outside the macros
     - 987,224 / 2,499,655 = 39.5%

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 24 76

   * - Macros
     - Place
   * - Cost banks
     - One row along the south edge, pins up, at a pitch of 275.2 um with gaps of
       38.4 um. Each lane sits directly above its bank and the merge above the middle
       of the row.
   * - Pixel buffer
     - West edge, the lower macro mirrored, with their pins facing a channel of 105.3 um
       from 817 to 922 um above the south edge of the core
   * - Site tables
     - North edge from the west corner, thresholds first, pins down
   * - Row table
     - North edge at the east corner, pins down
   * - Move buffer
     - East edge, its lower edge level with the top of the pixel channel, pins down
       towards the move pins

The bank row keeps the row-step loop out of every channel between macros, because
nothing else crosses it, and no lane is more than about 1,000 um from the merge. The
pixel pair leaves 406 um above the bank row for lanes 0 to 2 and 219 um below the site
tables. Macros keep a 20 um halo and at least 40 um between facing pin edges. The placer
gets 40 um soft blockages at the channel mouths: the pixel channel, the seven gaps of
the bank row and the gap between the site tables. The script places each macro from the
queried core, and the placed congestion map and the paths of the loop decide the final
positions.

Bank row fit
------------

The eight banks need 8 x 236.80 = 1,894.4 um. With gaps of at least 20 um, in which
neighbouring halos overlap, and a 20 um halo at each end, the row needs a core width of
1,894.4 + 7 x 20 + 2 x 20 = 2,074.4 um. The row fits while the instance area is at least
1,698,000 um\ :sup:`2`. The first synthesis came out larger than the plan, so the core
is wider than the plan expected at N = 48 and the banks stand in one row. When the
queried core is too narrow, the floorplan script puts the banks into two facing rows of
four around one lane channel instead. The frozen outline keeps the banks in one row.

Pins and power
--------------

The pixel pins enter the west edge in the band of the pixel channel, so that the write
side of the buffer sits next to them. The move pins leave the east edge below the move
buffer. The remaining pins share the north zone between the SUM table and the row table,
next to the ring node, the registers and the control. *ora_top integration notes*,
section Pins, gives the bands.

The grid has Metal1 rails under the cell rows and TopMetal1 straps running north-south
over the whole core, 2.2 um wide at a pitch of 75.6 um, with a 5 um ring on Metal5 and
TopMetal1. Metal5 straps run east-west only over the macros, 2.2 um wide at a pitch of
12 um, across the Metal4 supply pins of the macros and up to TopMetal1. Over the cell
rows a Metal5 strap would only cut the via stacks from the rails to TopMetal1. Nothing
is drawn on TopMetal2. The supply pins and the drop limit are given in *ora_top
integration notes*, section Power.


Clocking
========

``clk_core`` enters at the north pin zone and is balanced over about 10,500 flops. Its
14 macro clock pins (the read ports of the pixel buffer, the two site tables, the eight
banks, the row table and the move buffer) are taken off the net before the tree is
built. Each is then hung on a leaf of the register tree, chosen among the leaves near
the pin as the one whose arrival is nearest the mean of the registers. The common clock
path then removes most of the derate between a macro and the registers that drive it.
``clk_cam`` enters at the west edge and reaches only the write side of the pixel buffer
and the two write-port clock pins, which are hung on its leaves alike. ``clk_ring``
reaches only the ring node and the ring side of the handshake. Each clock gate sits in
an ``ora_clock_gate`` wrapper whose test enable is ``scan_en``, and shift opens them
all.


Size and ASSIGN_SIZE
====================

The plan estimated about 31,000 logic cells at N = 64, about 10,000 of them scan flops,
in about 850,000 um\ :sup:`2`. That estimate was low, and it was corrected after the
first synthesis to the measured count: about 40,000 logic cells at ``ASSIGN_SIZE`` 48,
which is 39,150 in the first synthesis and 39,820 in the frozen netlist. Defining the
lanes' reads past their columns (*Design review*, finding L1) brought it to 39,235. The
first synthesis gave 42,363 at N = 56 and 43,406 at N = 64, so every allowed size lies above
the estimate, and ``ASSIGN_SIZE`` is set to 48, the size nearest it. The estimate missed
mainly the lanes, whose per-column registers and read multiplexers change little with N
because each lane keeps its compare, minimum and fill logic, and the two 1,024-bit maps
with two row-read ports each. The corrected count is an estimate, not a target, and the
design is neither padded nor cut to meet it.

Logic cells exclude buffers and ties, as sign-off's ``logic_cells`` does. Buffer trees on
``scan_en`` and the resets at the fanout limit of 8 in the library (about 2,500 to
3,000), the hold cells and the clock trees come on top. The locked ceiling of 62,000
synthesized cells is twice the original estimate, because synthesis settings alone move
the count by half.

``ASSIGN_SIZE`` may be 48, 56 or 64. It is a multiple of 8 so that each lane owns N/8
columns. The macros keep their full size at any N. The table gives the counts of the
first synthesis (run record *First synthesis and the assignment size*).

.. list-table:: First synthesis
   :header-rows: 1
   :widths: 25 25 25 25

   * - N
     - Logic cells
     - Registers
     - Worst synthesis slack (ns)
   * - 48 (chosen)
     - 39,150
     - 10,227
     - -1.30
   * - 56
     - 42,363
     - 11,259
     - -1.06
   * - 64
     - 43,406
     - 11,867
     - -1.20

The base is built at N = 48 and the derivative ``ora_top-n64`` at N = 64. The macro
``ORA_ASSIGN_SIZE`` sets the size, which is 48 when the macro is not defined. You can read
the size in the size field of ID. The size sets how many sources and targets a run
takes and how long its solve runs, as the table shows. Ports, pins, the 14 macros,
clocks, resets, modes, scan, both maps and the imager are the same at every size, so a
frame is imaged and ingested alike at 48 and 64. The bench reads the solve cases that the
model writes for its size, from ``tests/cases/size48`` or ``tests/cases/size64``, and its
run ``worst_solve`` fails unless ``near_worst`` is a full N x N load.

.. list-table:: What follows the assignment size
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - N = 48
     - N = 64
   * - Size field of ID (bits 15:8)
     - 48
     - 64
   * - Row step, N/8 + 4 cycles
     - 10
     - 12
   * - Cost words per row in each bank, N/8
     - 6
     - 8
   * - Cost fill of a full load, N\ :sup:`2`/8 cycles
     - 288
     - 512
   * - Worst-case solve, bound of the model (cycles)
     - 14,944
     - 30,224
   * - Solve of ``near_worst``, measured by the bench (cycles)
     - 13,605
     - 28,051
   * - Solve limit (cycles)
     - 36,000
     - 36,000


Test
====

Full scan uses mux-D scan flops in ten chains split by clock, and no chain crosses
domains. The scan ports and the chain lengths are listed in *ora_top integration notes*,
section Scan. No chain ends on the first stage of a synchronizer. Scan flops are swapped
in after the floorplan and stitched by location after the first global placement. The
scan ports stand in the RTL from the start, with ``scan_out`` tied low in the RTL and
driven by the chains in the stitched netlist.

A scan shift simulation pushes a pattern through each chain at 25 MHz in ``shift`` and
checks that it comes out unchanged.


Throughput figures
==================

The bench prints two figures that sign-off holds to the limits of this specification.

.. list-table:: Figures
   :header-rows: 1
   :widths: 24 40 14 22

   * - Figure
     - Measured over
     - Limit
     - Measured
   * - ``solve_cycles``
     - Core cycles from the last pixel beat of a frame to ``seq_done``, with
       ``mv_ready`` held high, largest over the run's solves
     - At most 36,000
     - 13,605 (bench run ``worst_solve``)
   * - ``ingest_pixels_per_cycle``
     - Pixels of a 512 x 256 image-only frame over the core cycles from its first beat
       to ``seq_done``, with ``clk_cam`` at the core frequency
     - At least 3.99
     - 3.9983 (bench run ``ingest``)

In each frame that a figure run uses, the region of the last site row ends on the last
line of the frame, and the bench asserts this geometry. The last beat then comes just
before the map is ready, so the solve figure overstates the solve by the latency of the
imager, and the ingest figure understates the rate. The ``worst_solve`` run takes the
model's case ``near_worst``, whose row steps reach the N(N + 1)/2 bound.

The ingest frame holds 131,072 pixels in 32,768 beats. A rate of 3.99 allows at most
32,850 cycles, which is 82 cycles over one beat per cycle, for the latency of the
pipeline. An imager that lost one cycle per line would take 256 cycles more and measure
3.97. Only the ingest run prints the ingest figure.
