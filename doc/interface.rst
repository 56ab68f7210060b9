=================
ora_top interface
=================

``ora_top`` has five interfaces. Pixels arrive from the camera receiver, moves leave for
the tweezer waveform controller, the sequencer starts runs and learns when they end, the
register ring configures the block and reads its results, and the scan ports serve test.
Each interface is synchronous to one of three asynchronous clocks. This document
specifies what you see at the ports and registers. The design behind them is described
in *Occupancy imager and rearrangement assigner*.


Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 110 MHz (115 MHz after the ECO)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_cam``
     - in
     - 1
     -
     - Camera clock, 85 MHz
   * - ``rst_cam_n``
     - in
     - 1
     - async
     - Camera reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, 25 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk_cam``
     - Beat valid
   * - ``pix_sof``
     - in
     - 1
     - ``clk_cam``
     - First beat of a frame
   * - ``pix_eol``
     - in
     - 1
     - ``clk_cam``
     - Last beat of a line
   * - ``pix_data``
     - in
     - 48
     - ``clk_cam``
     - Four 12-bit pixels, the leftmost in bits 11:0 and the rightmost in bits 47:36
   * - ``mv_valid``
     - out
     - 1
     - ``clk_core``
     - Descriptor valid
   * - ``mv_data``
     - out
     - 32
     - ``clk_core``
     - Move descriptor
   * - ``mv_ready``
     - in
     - 1
     - ``clk_core``
     - Controller takes the descriptor
   * - ``seq_start``
     - in
     - 1
     - ``clk_core``
     - Start a run, one-cycle pulse
   * - ``seq_busy``
     - out
     - 1
     - ``clk_core``
     - A run is in progress or the core is not ready
   * - ``seq_done``
     - out
     - 1
     - ``clk_core``
     - A run has ended, one-cycle pulse
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - Flit valid
   * - ``ring_in_sop``
     - in
     - 1
     - ``clk_ring``
     - First flit of a packet
   * - ``ring_in_data``
     - in
     - 16
     - ``clk_ring``
     - Flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - Flit valid
   * - ``ring_out_sop``
     - out
     - 1
     - ``clk_ring``
     - First flit of a packet
   * - ``ring_out_data``
     - out
     - 16
     - ``clk_ring``
     - Flit
   * - ``scan_en``
     - in
     - 1
     - chain
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - chain
     - Test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 10
     - chain
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - chain
     - Scan chain outputs

Every output except ``scan_out`` is driven from a flop. A transfer on any port is
sampled at the rising edge of its clock.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 20 18 12 50

   * - Parameter
     - Module
     - Value
     - Meaning
   * - ``ASSIGN_SIZE``
     - ``ora_top``
     - 48
     - Largest number of sources and of targets in a run (48, 56 or 64), readable in ID
   * - ``RING_NODE_ID``
     - ``ora_ring_node``
     - 4'h1
     - Node id that the ring node answers to, set in ``ora_top``


Pixel stream
============

A beat is taken at each rising edge of ``clk_cam`` with ``pix_valid`` high. ``pix_sof``
marks the first beat of a frame and ``pix_eol`` the last beat of each line. A line of m
beats carries pixel columns 0 to 4m - 1, and beat number n of a line carries columns 4n
to 4n + 3. Lines are counted by ``pix_eol`` beats from the ``pix_sof`` beat, which
belongs to line 0. The stream has no back-pressure. Lines after the last region line and
pixels after the last region column are ignored, and a frame may be larger than the grid
needs.

The pixel buffer holds 512 beats. A beat that finds it full is dropped and counted in
DROP_COUNT. After a dropped beat, every beat up to the next ``pix_sof`` is discarded.
These beats are still stored, and each that finds the buffer full is dropped and counted.
While no run is armed, the block reads and discards frames. A run takes the first frame
whose ``pix_sof`` beat reaches the imager after the imager is armed (section Sequencer
handshake). A frame already in progress is skipped.
With ``clk_core`` no slower than ``clk_cam``, a frame whose ``pix_sof`` beat is sampled
after the ``clk_core`` edge that accepts ``seq_start`` is taken unless an earlier one is,
and one sampled more than 2 ``clk_cam`` cycles and 6 ``clk_core`` cycles before that edge
is skipped. A frame in between may be taken or skipped because of the latency of the
buffer. Start the run before the camera starts the frame that you want.

Frames
------

The armed frame is in progress from its ``pix_sof`` beat until site row 31 is complete.
Each condition below ends the run in progress with ``seq_done``, sets STATUS.run_error
and the bit named, and writes no descriptor. The rest of the broken frame is discarded.

.. list-table:: Broken frames
   :header-rows: 1
   :widths: 65 35

   * - Condition during the armed frame
     - STATUS bit
   * - A beat before the one that completes site row 31 was dropped because the buffer
       was full
     - ``frame_drop``
   * - ``rst_cam_n`` was asserted
     - ``frame_reset``
   * - ``pix_sof`` arrived before site row 31 was complete
     - ``short_frame``
   * - ``pix_eol`` arrived before the last region column
       (x0 + 31 * pitch_x + roi_w - 1) on a line that belongs to a region
     - ``short_line``

A run that is armed but whose frame has not started keeps waiting through these
conditions and takes the next frame that begins with ``pix_sof``.


Sequencer handshake
===================

The sequencer starts a run with ``seq_start`` and learns of its end from ``seq_done``.

.. list-table:: Handshake rules
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Rule
   * - ``seq_start``
     - One-cycle pulse. It is accepted only in a cycle in which ``seq_busy`` is 0, and
       otherwise it is ignored with no effect. A level held high starts a new run in
       each cycle in which ``seq_busy`` is 0.
   * - Acceptance
     - ``seq_busy`` is 1 from the next cycle. At the end of that cycle the core copies
       CONTROL, GRID_ORIGIN, GRID_PITCH and WINDOW and clears RESULT. At the end of the
       cycle after it, the core clears STATUS bits 1 to 7 and arms the imager.
   * - ``seq_done``
     - One-cycle pulse that ends each run, except a run ended by a core reset.
   * - ``seq_busy``
     - Falls in the cycle after ``seq_done``, when STATUS and RESULT hold the outcome of
       the run. It is also 1 during a core reset and after it until the core can accept
       ``seq_start`` (section Resets).

.. list-table:: How a run ends
   :header-rows: 1
   :widths: 45 55

   * - Run
     - ``seq_done`` comes
   * - Image-only (CONTROL.full_run = 0)
     - When the map is ready
   * - Full run with at least one pair
     - When the solver has handed over the last pair and the last descriptor is written
       into the move buffer
   * - Full run with no pair (no source or no target)
     - Right after compaction, with no descriptor
   * - Broken frame
     - When the break is found and the imager has drained, with an error status
   * - Any run, at a core reset
     - Never. Treat the run as aborted.

When more than ``ASSIGN_SIZE`` sources or targets exist, the run goes on with the first
``ASSIGN_SIZE`` in raster order and sets ``src_overflow`` or ``tgt_overflow``.


Move stream
===========

A descriptor is transferred at a rising edge of ``clk_core`` at which ``mv_valid`` and
``mv_ready`` are both high. Once ``mv_valid`` is high it stays high, and ``mv_data``
stays unchanged, until the transfer. ``mv_ready`` may stay low for any time.
Descriptors leave in the order in which they were written. With ``mv_ready`` low, up to
260 descriptors wait in the block (256 in the move buffer and 4 read ahead of the
stream). A run that finds the buffer full waits, and its ``seq_done`` comes later.

.. list-table:: Move descriptor
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``last``
     - Set on the final descriptor of a run
   * - 30:20
     - ``cost``
     - Squared distance, 0 to 1,922
   * - 19:15
     - ``src_row``
     - Grid row of the atom
   * - 14:10
     - ``src_col``
     - Grid column of the atom
   * - 9:5
     - ``dst_row``
     - Grid row of the target
   * - 4:0
     - ``dst_col``
     - Grid column of the target

A run emits one descriptor per pair, in the order of the assignment rows. A run's
descriptors form one set, and their order carries no meaning, because one move can end
where another starts. The tweezer controller schedules the set. The pairs minimize the
total cost, and among equal totals they follow the tie rules in *Occupancy imager and
rearrangement assigner*, section Tie rules.


Register ring
=============

The ring carries packets of four 16-bit flits. ``ring_in_sop`` marks flit 0 and
``ring_in_valid`` qualifies each flit, and idle cycles may separate the flits of a
packet. The node registers each flit once, and ``ring_out_*`` follows ``ring_in_*`` by
one ``clk_ring`` cycle. The node never originates a packet. It answers by overwriting
the status byte of a packet addressed to it and, in a completed fetch, flits 1 to 3.

.. list-table:: Packet format
   :header-rows: 1
   :widths: 12 18 70

   * - Flit
     - Bits
     - Content
   * - 0
     - 15:12
     - Command
   * - 0
     - 11:8
     - Node id
   * - 0
     - 7:0
     - Status, written by the addressed node (send 0)
   * - 1
     - 15:0
     - Register word address
   * - 2
     - 15:0
     - Data bits 31:16
   * - 3
     - 15:0
     - Data bits 15:0

.. list-table:: Commands
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Command
     - Effect at this node
   * - 0
     - empty
     - Passes unchanged
   * - 1
     - write
     - Starts a write of flits 2 and 3 to the address in flit 1
   * - 2
     - read
     - Starts a read of the address in flit 1
   * - 3
     - fetch
     - Returns the state or result of the outstanding access
   * - 4 to 15
     - other
     - Pass unchanged

A packet with another node id passes unchanged. The node holds one outstanding access at
a time, from the write or read that it accepts until the fetch that returns DONE or
ERROR.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Returned when
   * - 8'h01
     - ACCEPTED
     - A write or read is taken, with its address and data latched
   * - 8'h02
     - BUSY
     - A write or read arrives while an access is outstanding. Nothing is latched.
   * - 8'h03
     - REFUSED_RESET
     - A write or read arrives while the core is in reset, also while an access is
       outstanding. Nothing is latched.
   * - 8'h04
     - NO_ACCESS
     - A fetch arrives with no access outstanding
   * - 8'h05
     - PENDING
     - A fetch arrives before the access is complete
   * - 8'h06
     - DONE
     - A fetch arrives after the access completed. Flit 1 returns the address, and
       flits 2 and 3 the read data (0 for a write).
   * - 8'h07
     - ERROR
     - As DONE, for an unmapped address, a write to a read-only register, or an access
       abandoned by a core reset. The data is 0.

Write and read packets keep flits 1 to 3 as sent. To write a register, you send a write
packet and check that it returns ACCEPTED, then send fetch packets until one returns
DONE or ERROR. A read works the same way, and the fetch that returns DONE carries the
data. DONE or ERROR frees the node when the fourth flit of the fetch has passed. A write
or read packet cut short by a new ``ring_in_sop`` before its fourth flit is not carried
out and leaves no access outstanding, so a fetch returns NO_ACCESS. A fetch cut short
leaves the result in place for the next fetch.


Registers
=========

Registers are 32 bits wide at word addresses. Unused bits read 0, and writes to them
are ignored. THRESHOLD and SUM live in SRAM, are not reset and keep their contents
through all resets.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 16 12 16 38

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x0000
     - ID
     - ro
     - 0x0A5A_3001
     - Block tag and size
   * - 0x0001
     - CONTROL
     - rw
     - 0x0000_0000
     - Run kind
   * - 0x0002
     - STATUS
     - ro, w1c
     - 0x0000_0001, bit 8 as ``seq_busy``
     - Reset flag, outcome of the last run, busy
   * - 0x0003
     - RESULT
     - ro
     - 0x0000_0000
     - Counts of the last run
   * - 0x0004
     - DROP_COUNT
     - ro
     - 0x0000_0000
     - Dropped beats
   * - 0x0005
     - GRID_ORIGIN
     - rw
     - 0x0000_0000
     - Grid origin in pixels
   * - 0x0006
     - GRID_PITCH
     - rw
     - 0x0005_0810
     - Site pitch and region size
   * - 0x0007
     - WINDOW
     - rw
     - 0x1F00_1F00
     - Source window
   * - 0x0100 to 0x011F
     - TARGET_MAP
     - rw
     - 0
     - Row r at 0x0100 + r, bit c for column c
   * - 0x0200 to 0x021F
     - OCC_MAP
     - ro
     - 0
     - Row r at 0x0200 + r, bit c for column c
   * - 0x1000 to 0x11FF
     - THRESHOLD
     - rw
     - none
     - Word w holds site 2w in bits 15:0 and site 2w + 1 in bits 31:16
   * - 0x1200 to 0x13FF
     - SUM
     - ro
     - none
     - Last sums, laid out as THRESHOLD

A write to THRESHOLD replaces both sites of the word. The words that hold each site are
listed in *ora_top integration notes*, section Site-table map.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 12 22 50

   * - Register
     - Bits
     - Field
     - Meaning
   * - ID
     - 31:16
     - tag
     - 16'h0A5A
   * - ID
     - 15:8
     - size
     - ``ASSIGN_SIZE``
   * - ID
     - 7:0
     - version
     - 8'h01
   * - CONTROL
     - 0
     - full_run
     - 1 for a full run, 0 for an image-only run
   * - STATUS
     - 0
     - reset_occurred
     - Set by a core reset, cleared by writing 1
   * - STATUS
     - 1
     - run_error
     - The last run ended on a broken frame
   * - STATUS
     - 2
     - frame_drop
     - A beat of the frame of the last run, before the one that completes site row 31,
       was dropped because the buffer was full
   * - STATUS
     - 3
     - frame_reset
     - A camera reset broke the frame of the last run
   * - STATUS
     - 4
     - short_frame
     - The frame of the last run had too few lines
   * - STATUS
     - 5
     - short_line
     - A region line in the frame of the last run was too short
   * - STATUS
     - 6
     - src_overflow
     - More than ``ASSIGN_SIZE`` sources were found
   * - STATUS
     - 7
     - tgt_overflow
     - More than ``ASSIGN_SIZE`` targets were found
   * - STATUS
     - 8
     - busy
     - ``seq_busy``, read-only
   * - RESULT
     - 6:0
     - n_src
     - Sources listed
   * - RESULT
     - 14:8
     - n_tgt
     - Targets listed
   * - RESULT
     - 22:16
     - pairs
     - Pairs, min(n_src, n_tgt)
   * - RESULT
     - 23
     - rows_are_sources
     - 1 when the sources gave the rows
   * - DROP_COUNT
     - 15:0
     - count
     - Beats dropped because the buffer was full, saturating at 65,535
   * - GRID_ORIGIN
     - 11:0
     - x0
     - Pixel column of site (0, 0)
   * - GRID_ORIGIN
     - 27:16
     - y0
     - Line of site (0, 0)
   * - GRID_PITCH
     - 5:0
     - pitch_x
     - Column pitch in pixels
   * - GRID_PITCH
     - 13:8
     - pitch_y
     - Row pitch in lines
   * - GRID_PITCH
     - 17:16
     - roi_w - 1
     - Region width minus one
   * - GRID_PITCH
     - 19:18
     - roi_h - 1
     - Region height minus one
   * - WINDOW
     - 4:0
     - row_min
     - First row of the source window
   * - WINDOW
     - 12:8
     - row_max
     - Last row of the source window
   * - WINDOW
     - 20:16
     - col_min
     - First column of the source window
   * - WINDOW
     - 28:24
     - col_max
     - Last column of the source window

STATUS bits 1 to 7 describe the last run. They are cleared after a run is accepted and
set when it ends, and writing 1 also clears them. RESULT is cleared after a run is
accepted and written when its compaction ends. It reads 0 after an image-only run and
after a broken frame.
DROP_COUNT is cleared only by ``rst_cam_n`` or ``rst_core_n``. The window bounds are
inclusive, and a window whose minimum exceeds its maximum holds no source. The ranges of
the geometry fields are given in *Occupancy imager and rearrangement assigner*, section
Imaging.


Where requests meet
===================

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests
     - Outcome
   * - Site table
     - Imager access and ring access in the same cycle
     - The imager goes first. The ring access is served in the first cycle in which the
       imager leaves the tables free.
   * - SUM word
     - Imager write and ring read of the same word
     - The ring read returns the new sum. A SUM read during a run returns the sum of
       this frame or of the last one, and the order is free until ``seq_done``.
   * - THRESHOLD word
     - Imager threshold read and ring write of the same word
     - A site compares with the threshold that it reads when its region completes, so
       whether a write during imaging reaches a given site is free. Write thresholds
       while ``seq_busy`` is 0.
   * - Target map
     - Ring write while ``seq_busy`` is 1
     - The write is held until ``seq_busy`` is 0, and fetches return PENDING meanwhile.
       A run does not see the map change. A ring read is not held.
   * - Occupancy map
     - Ring read while a run is imaging
     - Free. The read returns the bits written so far in this frame, or the last map
       before the frame starts.
   * - Configuration (CONTROL, GRID_ORIGIN, GRID_PITCH, WINDOW)
     - Ring write and ``seq_start``
     - A write that the core carries out no later than the edge that accepts
       ``seq_start`` applies to that run, and a later one to the next run. A write whose
       fetch returned DONE before you raised ``seq_start`` therefore applies. For a
       write still outstanding then, the order is free.
   * - STATUS bit
     - Ring write of 1 and the run end setting the same bit in one cycle
     - The run end wins, and the bit reads 1.
   * - Move buffer
     - Emitter write and stream read
     - The buffer has one port. The write goes first, and the stream reads in the cycles
       without a write. Each descriptor leaves once, in the order written.
   * - Move buffer, full
     - Emitter and a stopped stream
     - The emitter takes no new pair while every buffer word is written or reserved and
       not yet read. The solver waits, and ``seq_done`` comes later.
   * - Pixel buffer, full
     - Camera beat
     - The beat is dropped and counted, and the armed frame breaks with ``frame_drop``.
   * - Pixel buffer, reset
     - Camera beat during or after either pixel-side reset
     - Dropped without being counted until both sides are released (section Resets).
   * - Pixel buffer, after a reset
     - Beat without ``pix_sof``
     - Discarded, like each beat up to the next ``pix_sof``.
   * - Sequencer
     - ``seq_start`` while ``seq_busy`` is 1
     - Ignored.
   * - Ring node
     - Second write or read while one is outstanding
     - BUSY, and nothing is latched.
   * - Ring node
     - Write or read within three ``clk_ring`` cycles after ``rst_core_n`` falls
     - ACCEPTED may still be returned, because the node sees the core reset through a
       synchronizer. The access then completes with ERROR and is not carried out.


Resets
======

Each reset is active low and may be asserted at any time. It must stay low for four
periods of the slowest clock that it clears, with those clocks running.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 34 24 24

   * - Reset
     - Clears logic in
     - Slowest of those clocks
     - Minimum low time
   * - ``rst_cam_n``
     - ``clk_cam``, ``clk_core``
     - ``clk_cam``, 11.7647 ns
     - 48 ns
   * - ``rst_core_n``
     - ``clk_core``, ``clk_cam``, ``clk_ring``
     - ``clk_ring``, 40 ns
     - 160 ns
   * - ``rst_ring_n``
     - ``clk_ring``, ``clk_core``
     - ``clk_ring``, 40 ns
     - 160 ns

The logic behind a port leaves reset at the second or third rising edge of its clock
after the reset rises, and the port takes a transfer from the next edge. A transfer at
the fourth rising edge after the release is always taken. No port takes a transfer
while the logic behind it is in reset, except for the ring node in the few cycles after
``rst_core_n`` falls (section Where requests meet). In ``shift`` the resets act directly
from their ports.

With ``scan_mode`` at 1, every reset synchronizer and every copy of a reset in another
domain takes its reset port directly. The registers that a reset clears asynchronously
are then cleared and released from the port with no clock edge needed. The site tables'
access registers, the imager's sum-write stage and the parts of other domains that a
reset clears (the far side of the pixel buffer, the frame in progress and the ring node's
outstanding access) take the port as a synchronous clear, at the first edge of their
clock while the reset is low. With ``rst_core_n`` low in ``scan_mode``, ``seq_busy`` is
1, ``seq_done`` is 0 and ``mv_valid`` is 0 at once.

.. list-table:: Camera reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - While ``rst_cam_n`` is low
     - After it rises
   * - ``pix_*``
     - Beats are dropped and not counted.
     - Beats are stored from the fourth ``clk_cam`` edge. A frame is taken only from
       its ``pix_sof``.
   * - ``seq_*``
     - If the armed frame is in progress, the run ends with ``seq_done``, run_error and
       frame_reset. Otherwise unchanged.
     - Unchanged.
   * - ``mv_*``, ``ring_*``
     - Unchanged. DROP_COUNT reads 0.
     - Unchanged.

.. list-table:: Core reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - While ``rst_core_n`` is low
     - After it rises
   * - ``seq_*``
     - ``seq_busy`` is 1 and ``seq_done`` is 0. ``seq_start`` is ignored. A run in
       progress ends without ``seq_done``.
     - ``seq_busy`` stays 1 until the camera side of the pixel buffer stores beats
       again, which needs ``clk_cam`` running and ``rst_cam_n`` high. It falls within 6
       ``clk_cam`` cycles and 8 ``clk_core`` cycles after both hold. ``seq_start`` is
       accepted from the first cycle in which ``seq_busy`` is 0.
   * - ``mv_*``
     - ``mv_valid`` is 0 and ``mv_ready`` is ignored. Descriptors not yet transferred
       are lost.
     - ``mv_valid`` stays 0 until a new run emits.
   * - ``pix_*``
     - Beats are dropped and not counted.
     - Beats are stored from the fourth ``clk_cam`` edge.
   * - ``ring_*``
     - Packets pass. A write or read to this node returns REFUSED_RESET from the fourth
       ``clk_ring`` edge after ``rst_core_n`` falls at the latest. An access that was
       outstanding completes with ERROR, whether or not the core had carried it out, and
       one that had completed keeps its result.
     - Writes and reads return REFUSED_RESET up to the second or third ``clk_ring`` edge
       after ``rst_core_n`` rises, and ACCEPTED from the fourth edge. Registers hold
       their reset values, and STATUS.reset_occurred is 1.

.. list-table:: Ring reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - While ``rst_ring_n`` is low
     - After it rises
   * - ``ring_*``
     - ``ring_out_valid``, ``ring_out_sop`` and ``ring_out_data`` are 0, and incoming
       flits are lost. The outstanding access is abandoned. A site-table access that the
       core has handed to the table, served or still waiting, finishes first, and the
       next access waits for it. A write accepted before the reset may or may not have
       been carried out.
     - Flits pass, and writes and reads return ACCEPTED, from the first edge at which
       the node is out of reset, the fourth ``clk_ring`` edge at the latest. Flits that
       arrive before the next ``ring_in_sop`` pass unchanged. No access is outstanding,
       and a fetch returns NO_ACCESS.
   * - ``pix_*``, ``seq_*``, ``mv_*``
     - Unchanged. A run in progress is not affected.
     - Unchanged.

When resets overlap, each port follows the rows above for each reset that is low, and a
port takes transfers again only after the last reset that holds its logic has been
released. To bring the block up, hold all three resets low together for at least 160 ns
with all clocks running, and release them in any order. The block is ready for a run
when ``seq_busy`` is 0 and for register accesses when a write or read returns ACCEPTED.
