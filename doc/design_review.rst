=============
Design review
=============

Before design work began, the plan was checked by working concrete cases through it step
by step: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design. Each finding below
gives the case that failed, its severity, the change made to the plan or the reason for
none, and the test or run that covers it now. Bench runs are named by their ``+test``
argument, model tests by their function in ``model/test_model.py``, and flow checks by
their script. Figures that the covering runs give are stated in *Occupancy imager and
rearrangement assigner* and *ora_top integration notes*, in the sections named.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With the write pointer at 300 and the read pointer at 296, a camera reset clears
       the Gray write pointer, and the core side sees up to 728 beats and replays stale
       ones, ``pix_sof`` included. A core reset alone left the camera side filling a
       buffer with no reader, and the ring node passed accesses into a core in reset.
     - Serious
     - Each reset is synchronized into each domain that it clears. Either pixel-side
       reset clears both pointers and both synchronized copies, beats drop until both
       sides are released, and the ring node refuses accesses during a core reset.
     - ``resets_alone`` (each reset in mid-frame, mid-access and mid-solve, and the
       first access after each), ``resets_min`` (each reset in each cycle of a crossing
       of the ring handshake and the pixel buffer)
   * - R2
     - An image-only run, a full run with no pair and a run with a broken frame did not
       raise ``seq_done``. ``seq_busy`` stayed high until a core reset and the
       ingest figure could not be taken.
     - Serious
     - ``seq_done`` ends each run that no core reset cuts short (F4), and ``seq_busy``
       is 1 during and right after a core reset.
     - ``run_ends`` (image-only run, empty windows, empty target map, every target
       loaded, the model's case ``empty``, aborted frames, ``seq_start`` in every cycle
       of a run and in the first cycle after a core reset)
   * - R3
     - With targets in rows 12 to 19 and a window over rows 0 to 19 at 50% loading,
       about 32 moves put a second atom into a trap that already held one.
     - Serious
     - A source is loaded, inside the window and not a target. A target is in the map
       and not loaded.
     - ``masking`` (the model's cases ``partly_loaded_targets``, ``overflow`` and
       ``edge_window``, and windows on the grid's edges), ``test_compaction_rules``
   * - R4
     - A 512 x 256 frame that arrived during a solve kept its first 512 beats and lost
       about 23,000, and the next run read its head and tail as one image.
     - Serious
     - The imager drains the buffer at all times. After a dropped beat all beats up to
       the next ``pix_sof`` are discarded, and a broken frame ends its run with an error
       status.
     - ``frame_errors`` (a frame during a solve, a camera twice as fast as the core,
       beats without ``pix_sof`` after a camera reset)
   * - R5
     - A 5 x 5 region of 2,700 counts sums to 67,500, is stored as 1,964 in 16 bits, and
       a loaded site reads empty.
     - Serious
     - Regions are 1 to 4 pixels each way. A sum is then at most 65,520, and the fields
       cannot express more.
     - ``regions`` (every region size, pitches below their floor, a full-scale 4 x 4
       region against the largest threshold), ``test_imager_full_scale``
   * - R6
     - Sources (0, 1) and (2, 1) with targets (2, 1) and (2, 2) have two assignments of
       cost 5, and the choice depended on whether an equal distance replaced the stored
       one. A merge ordered by lane picked column 56 over column 1.
     - Serious
     - A distance is replaced only by a strictly smaller one, the merge compares
       {distance, k, b}, rows go in list order and the sources are the rows when they
       are no more than the targets. Columns beyond the count are masked.
     - ``ties`` (the model's cases ``ties_equal``, ``ties_lane`` and ``rect_partial``,
       and the lattice and block instances), ``test_tie_strictly_smaller``,
       ``test_tie_lowest_column``, ``test_masked_columns_ignored``. The review's solve
       with 50 columns cannot occur at N = 48. ``rect_partial`` has N - 6 = 42 columns
       and six masked ones.
   * - R7
     - With the last region ending at line 253 of 256, the solve figure missed the
       tail of the frame, and the ingest figure passed an imager losing one cycle per
       line (3.969 true, 3.998 measured).
     - Serious
     - In each figure run the region of the last site row ends on the last line of the
       frame, and ``mv_ready`` is held high while the solve is measured.
     - ``workload``, ``worst_solve`` and ``ingest``, each asserting the geometry
       (section Throughput figures)
   * - R8
     - The ratio was applied to the core (2,105 x 1,504 um), which with the 35 um inset
       gives a 2,175 x 1,574 um die, a ratio of 1.38.
     - Serious
     - The die is 1.4:1 and the core follows, about 2,190 x 1,564 um and
       2,120 x 1,494 um at the estimate.
     - ``flow/check_floorplan.py``, which reports a die ratio of 1.4001 in the current
       flow (section Floorplan)
   * - R9
     - Eight banks at a 267 um pitch needed 2,106 um against a 2,105 um core, with gaps
       narrower than two halos. At N = 48 the core was expected to narrow to about
       2,060 um.
     - Serious
     - The pitch is derived from the queried core with gaps of at least 20 um, the fit
       is checked before the outline is frozen, and two facing rows of four are the
       fallback.
     - ``flow/check_floorplan.py``, which checks the gaps, the halos and the keep-outs
       on the placed design. The first synthesis gave a larger core than the estimate,
       and the banks stand in one row (section Bank row fit).
   * - R10
     - A macro address needs about 0.9 ns of hold at the slow corner, and one delay
       cell covers it by only 10 to 40 ps before about 0.2 ns of clock derate.
     - Serious
     - About 1,200 hold cells are planned, two on most macro inputs, and the macro clock
       pins hang on the register tree.
     - Hold repair of the clock-tree stage, with the hold buffers counted (section Hold
       budget), and hold at both corners after routing. Sign-off hold waits for the
       first whole sign-off run.
   * - R11
     - A read-modify-write of the row table at the phase end, three cycles per step,
       takes the worst solve to about 36,800 cycles.
     - Serious
     - The potential of a tree row stays in the lane registers of its column, and the
       write-back takes one write per cycle and no read.
     - ``worst_solve`` (section Throughput figures), the row-step count of the model,
       and the solver unit test ``tests/unit/solver/run_solver_bench.py``, which holds
       each phase end to 2s + 3 cycles
   * - m1
     - A bench that compared descriptors in order would fail a correct design, because
       one move can end where another starts.
     - Minor
     - The descriptors of a run form a set, and the interface says that their order
       carries no meaning.
     - *ora_top interface*, section Move stream. The bench compares the descriptors of
       each full run with the model in the row order that the specification fixes, and
       checks the total cost.
   * - m2
     - The west column leaves about 490 um between the bank row and the site tables.
     - Minor
     - The pixel pair sits high, which fixes the height of the pixel pins.
     - ``flow/check_floorplan.py``, which checks the pin sides and the gap between the
       pixel pair and the bank row
   * - m3
     - The 2P 512x32 read takes 6.56 to 6.86 ns and leaves about 1.0 ns at 115 MHz.
     - Minor
     - Each read port is captured by a register at its pins, with no logic between.
     - Setup at 115 MHz in the ECO sign-off, not yet run
   * - m4
     - Buffer trees on ``scan_en`` and the resets at fanout 8 add about 2,500 to 3,000
       cells.
     - Minor
     - They are counted outside the logic count, as the ``logic_cells`` figure of
       sign-off does.
     - Cell count of the first synthesis, which counts buffers apart
   * - m5
     - The ECO keeps the locked setup uncertainty of 0.2727 ns, which is 3.14% of the
       8.6957 ns period.
     - Minor
     - None needed, because it is stricter than 3%. The ECO configuration adds the
       115 MHz period.
     - ECO sign-off, not yet run
   * - n1
     - The locked ceiling of 62,000 cells is twice the planned 31,000.
     - Not changed
     - Synthesis settings alone move the count by half. ``ASSIGN_SIZE`` holds the design
       to 31,000.
     - Cell count of the first synthesis (section Size and ASSIGN_SIZE). Each allowed
       size lies above 31,000, so the size target stays open at N = 48.

Reading the plan against its hazards found four more cases.

.. list-table:: Further findings
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A reset from another domain, applied as an asynchronous clear, cleared flops that
       the running core logic was sampling, and could cut an SRAM access in half.
     - Serious
     - The assertion is synchronized too and applied as a synchronous clear, a started
       SRAM access finishes first, and the minimum reset is four periods of the slowest
       clock cleared.
     - ``resets_alone`` (a threshold write cut by a core or ring reset holds the old or
       the new word), ``resets_min``
   * - F2
     - A response that the ring node sent as a new packet could collide with a packet
       passing through the node.
     - Serious
     - The node does not originate packets. It returns each result by overwriting a
       later fetch packet.
     - ``ring`` (packets for other nodes while a result waits, and other commands for
       this node, pass unchanged)
   * - F3
     - A frame shorter than the programmed grid left the run waiting forever or mixed
       the next frame into the map.
     - Serious
     - A ``pix_sof`` before the last site row, or a ``pix_eol`` before the last region
       column, ends the run with an error status.
     - ``frame_errors`` (short frames, short lines, and short lines without regions that
       must not end the run)
   * - F4
     - ``seq_done`` and the status were promised after a core reset, but the same reset
       clears them.
     - Serious
     - A core reset ends a run without ``seq_done``, and the sequencer treats it as an
       abort. STATUS.reset_occurred resets to 1 and is cleared over the ring.
     - ``resets_alone`` (no ``seq_done`` after a core reset mid-solve), ``run_ends``
