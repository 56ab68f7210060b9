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
     - Setup at 115 MHz in the sign-off of the 115 MHz revision (run records *Worst paths
       of both revisions* and *Release 1.0*)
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
     - Sign-off of the 115 MHz revision (run record *Release 1.0*)
   * - n1
     - The locked ceiling of 62,000 cells is twice the planned 31,000.
     - Not changed
     - Synthesis settings alone move the count by half. The estimate of 31,000 was
       corrected after the first synthesis to about 40,000 logic cells at
       ``ASSIGN_SIZE`` 48 (finding L7).
     - Cell count of the first synthesis (section Size and ASSIGN_SIZE)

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

A later review read the landed design, its scripts and its run records, and found seven
more cases. L1 changed the RTL after freeze.

.. list-table:: Findings on the landed design
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - At N = 48 a lane holds six columns behind 3-bit indices, and the solver reads
       48 row sites with a 6-bit row, so reads past the arrays' ends were undefined.
       The equivalence proof had to let every x of the reference take any value, and a
       netlist that differed in such a read would still have passed.
     - Serious
     - The lane's read-side arrays have an entry for each of the eight index values,
       those past the lane's columns tied to zero, and the row sites are zero-extended
       to 64 rows. The equivalence job requires agreement for every value of an x. The
       reference still holds 24 constant x, each the default of a parallel multiplexer
       that the reference writes for a register that no branch of its if or case chain
       assigns (state-machine registers of the solver, the imager's ``end_status``,
       ``line_offset`` and ``site_row``, the ring node's ``next_flit``, the compactor's
       ``phase``, the pixel buffer's ``drop_pending`` and five more). A hold multiplexer
       selects the register's own value whenever that default would be taken, so no x
       reaches a register or an output, and the proof covers each of their values. They
       come from the form of the reference, not from a read of the design, and were not
       removed.
     - CI steps ``ci-equivalence`` (proof of the placed netlist) and
       ``equivalence-selftest`` (the proof fails on a netlist with one gate changed),
       the proof of each ECO round, and the whole sign-off of the rebuilt base (run
       record *Release 1.0*)
   * - L2
     - The ECO stage had never changed a database, so its repair, locking, incremental
       route, record and budget check had never run on a change.
     - Serious
     - A trial round at 7.0 ns, where 20 ends behind logic missed by up to 0.256 ns,
       first changed nothing. The round now repairs on estimated wires and closes the
       ends within reach although an SRAM capture is the worst end, and it sizes no
       cell down.
     - ``make eco-trial`` (run record *Trial of the ECO stage at 7.0 ns*: 20 ends met,
       361 instances touched, budget check failing at 0.5%)
   * - L3
     - The 115 MHz revision had no single sign-off verdict. Its whole run failed power
       and drop on a workload at the base's period, and only a partial run passed them.
     - Serious
     - ``make signoff`` runs the revision's whole sign-off and the own checks on its
       database after the base's, in one build.
     - Run record *Release 1.0*
   * - L4
     - The final layouts' worst paths were not on record, nor what limits the core
       clock.
     - Moderate
     - The five worst setup paths at the slow corner and the five worst hold paths at
       the fast corner of each revision are recorded from sign-off's reports.
     - Run record *Worst paths of each database* (renamed from *Worst paths of both revisions* when the grade and the derivative joined it)
   * - L5
     - Mutant 26 survived because no bench run drives ``scan_mode``. Mutant 99 was
       called equivalent at N = 48 without the reason on record.
     - Moderate
     - ``resets_alone`` resets its emission case a second time with ``scan_mode`` at 1
       and the core clock stopped, and checks the outputs with no core edge. Mutant 99
       inverts bit 1 of the step count, which still merges on the tenth cycle of each
       row step at N = 48, so it is equivalent there.
     - ``resets_alone`` (mutant 26 caught, 30 of 30 in all), run record *Bench,
       mutants and coverage*, section Scan-mode reset and the step count
   * - L6
     - The unit benches under ``tests/unit`` never ran.
     - Moderate
     - ``make ci`` runs them as the step ``ci-unit``.
     - ``make ci-unit``: the control, emit, front-end and solver benches, all passing,
       in about 111 s
   * - L7
     - The planned 31,000 logic cells and the model's cycle count, which used the
       12-cycle row step of N = 64 at every N.
     - Minor
     - The estimate is corrected to about 40,000 logic cells at ``ASSIGN_SIZE`` 48
       (39,150 at the first synthesis, 39,820 at freeze). The model's row step is
       N/8 + 4 cycles and its phase end 2s + 3, giving a worst case of 14,944 cycles
       at N = 48 and 30,224 at N = 64.
     - ``test_cycle_estimate_follows_size``, *Occupancy imager and rearrangement
       assigner*, sections Solve time and Size and ASSIGN_SIZE

The plan of the 64-site derivative was reviewed against the implemented project, and
the review of release 1.1 read the grade's scripts and records. Their findings changed
the plan as the table gives. D2 is the one RTL change that the derivative brings.

.. list-table:: Findings on the 64-site derivative and on release 1.1
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The bench compares its counts with those written in each case file. The cases
       ``near_worst``, ``overflow`` and ``partly_loaded_targets`` were written at 48
       with both overflow flags set, so at 64 the runs ``worst_solve`` and ``masking``
       fail, and the same cases written at 64 fail the 48-site bench.
     - Serious
     - One case folder per size (``tests/cases/size48``, ``tests/cases/size64``),
       picked by the bench from the size in ID. The model's tests check each folder at
       its own size and require each to fail at the other. ``worst_solve`` fails unless
       ``near_worst`` is a full N x N load.
     - The bench at 48 (every figure as in release 1.1) and at 64 (worst full
       64 x 64 solve 28,051 cycles), ``test_case_files`` and
       ``test_case_files_at_another_size``, run record *The 64-site derivative*
   * - D2
     - ``ora_top`` fixed ``ASSIGN_SIZE`` at 48 and read no macro, and the sign-off
       bench may not set parameters, so bench, coverage, mutants and the RTL
       equivalence would run at 48 against a 64-site netlist.
     - Serious
     - ``ora_top`` takes its default from ``ORA_ASSIGN_SIZE``, 48 when undefined. The
       derivative's design file defines it as 64, and its synthesis and equivalence
       reference read the same definition.
     - The 48-site netlist keeps its SHA-256 (beginning 62910a4cd0d9), and sign-off's
       rtl check passes on the derivative, run record *The 64-site derivative*
   * - D3
     - The flow fixed 411 rows of 4,590 sites and one synthesized netlist for every
       size, so a 64-site build could reuse the 48-site netlist, and in the base's core
       it would start near 59.5%, outside the floorplan check's 55.0% to 56.1%.
     - Serious
     - The derivative has its own build folder (``build/n64``), design file and
       outline, chosen by the variant's name, and its synthesis depends on the design
       file.
     - ``make n64-check-floorplan``: 55.92% at the floorplan, die ratio 1.4000
   * - D4
     - The pin placer orders pins by the placement, and the hand-off's pin comparison
       includes pin centres, which must differ in a new outline.
     - Moderate
     - The derivative's pins are placed from the base's floorplan: same edge, order,
       layer and size, each at its base distance along the edge from the die's lower
       left corner, checked against the derivative's own pin regions. The hand-off
       compares names, edges, order, layers and sizes.
     - ``make handoff`` (``pin_order.py compare --order-only``), run record
       *Release 1.2*
   * - D5
     - A router setting changed for the grade's spacing error (G1) would reroute the
       base, since the route stage has no branch by build.
     - Serious
     - A setting for G1 applies only to the builds that name it.
     - The base's final DEF hash in the release build, run record *Release 1.2*
   * - G1
     - The grade's route repair rerouted nets named in a hand-kept list, taken from one
       sign-off run, so an upstream change would move the error past it, and the
       derivative would need a list of its own.
     - Moderate
     - The error was a slot between a Metal1 wire and its own pin, closed by the
       router's patches, which sign-off's routing check reads as a spacing error on some
       of the router checker's grids. The grade and the derivative keep detailed routes
       off Metal1, a setting that the base does not name. The repair stage finds its
       nets by the router's check on the routed database and stops if an error is left.
     - Sign-off's routing check on the grade and the derivative, ``flow/route_repair.tcl``
       on a planted fault (stops with errors left), run record *The 130 MHz grade*,
       section The spacing error, read again
   * - G2
     - The grade's read clock rule bounded each lead from below only (0.15 ns), while
       several macros' input-side hold sat at the repair margin.
     - Moderate
     - The input side's hold grows with the lead, so it bounds the lead from below.
       The hold that an earlier macro clock takes away is that of the read paths, so
       the upper bound is the lead at which their hold at the fast corner would fall to
       the hold margin. The tree stage accepts a net only within both bounds, and the
       macro clock report shows and requires both.
     - ``make grade-macro-clocks`` (bounds required), ``make grade-plan`` (each bound
       fails on the base)
   * - G3
     - ``flow/clock_limit.tcl`` classed the row-step loop by instance-name patterns of
       each end's worst path, so its count moved between layouts (52 ends in the base,
       49 in the grade).
     - Minor
     - The loop is timed from the lanes' minimum registers to the solver's registers
       that take the merged winner, as the RTL names them, one path an end.
     - ``make timing-summary``: 37 ends in the base and the grade, and the derivative's
       loop classed the same way

Two plans for release 1.3 were withdrawn on what reading them against the requirements
and the project showed: a derivative of the base's netlist in a die at 85% of the
base's, which would start near 66% utilization against the specification's 56% and
whose eight cost banks, with their gaps and halos, need 2,074 um of core row against its
2,023 um; and a power recovery of the base by its clock tree and sizing, whose levers
reach an estimated 1 to 2 mW (the registers' clock pins follow the frozen RTL's gating,
the macros are out of reach) and which would leave the timing ECO to 115 MHz more ends
than its 4% instance budget can close. The plan carried out, decoupling cells and hold
in scan shift, has the findings below.

.. list-table:: Findings on the release-1.3 plans
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The route stage filled the rows with fill cells alone, on a statement that the
       kit's decoupling cells break Metal1 rules, which no run supported.
     - Moderate
     - Placed over routed Metal1 they do break M1.b and M1.a; placed before the
       detailed route they are obstructions that the router keeps clear of. The route
       stage fills the free sites with decoupling cells before each detailed route and
       fill cells in what they leave (``flow/fill.tcl``), and every database now routes
       from Metal2 up, chosen for the base from the router's first pass and the
       congestion map with the cells in.
     - ``make decap-trial``: after the route 0 markers by the filler's choice, 16,911
       forced over wires (each listed), before it 0; sign-off DRC of every database;
       fill report of each database, run records *Decoupling cells in the rows* and
       *Release 1.3*
   * - H1
     - The ECO round took the fill out before its incremental route and put it back
       after the detailed route, so decoupling cells would land on rerouted Metal1 or
       be left out where the route stage had put them.
     - Moderate
     - The round fills before its detailed route, and again around antenna diodes,
       with the route stage's cells, and counts the start's decoupling cells that stand
       in the same place at its end.
     - The ECO trial at 7.0 ns with DRC on its result and the 115 MHz revision's DRC,
       run record *Release 1.3*
   * - H2
     - No layout stage or ECO round read the shift constraints, so nothing repaired or
       checked hold in ``shift``, the block's worst hold (+0.077 ns at the fast corner).
     - Serious
     - From the clock tree on, each stage and each ECO round reads both modes with a
       shift scene at the fast corner, repairs hold of both, and stops when either stays
       under its margin. The layout tool times the scan inputs' hold in ``func`` as well,
       so the paths that only shift adds were the reset ports' removal checks at the
       synchronizers, which ``scan_mode`` bypasses; they were the worst shift ends of
       every database.
     - ``make hold-check-selftest`` (a shortened scan link stops the check in
       ``shift``), ``make hold-summary``, shift hold in each database's sign-off, run
       records *Hold in scan shift* and *Release 1.3*

Reading the RTL of release 1.3 against *ora_top interface* and the specification found two
cases that a zero-delay simulation does not show. Both changed the RTL after freeze.

.. list-table:: Findings on the release-1.3 RTL
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - After the 512 THRESHOLD writes, an image-only run completes a site in cycle k,
       or a ring THRESHOLD write waits in the table, and ``rst_core_n`` falls late in
       cycle k. The core reset cleared the imager's table strobe and the table's access
       registers at once, so the enable, write enable and address of both site-table
       macros changed inside their setup and hold window, and a macro could write a
       stale word or a sum into another word.
     - Serious
     - The registers that drive those pins take the core reset as a synchronous clear
       from a two-stage copy of ``rst_core_n`` in ``clk_core``. The pins change only at
       edges, and a started access finishes.
     - ``resets_alone`` (a core reset between edges while the imager completes a site
       in every cycle, and one while a ring THRESHOLD write waits in the table, then
       every THRESHOLD and SUM word read back); front-end unit bench test
       ``table_resets`` (four core resets between edges in mid-frame, two of them while
       a THRESHOLD write waits), with a check of both macros' input pins in every test
       of that bench that fails on a change away from a rising edge of their clock
   * - S2
     - DROP_COUNT is 4 (Gray 0110) when ``rst_cam_n`` falls. The drop count's
       synchronizer takes a mix (0100) while the core's copy of the camera reset
       resolves one edge late, and DROP_COUNT reads 7 for one or two core cycles.
     - Moderate
     - Two more stages before DROP_COUNT give the camera reset level two core cycles of
       margin, as the write pointer already had.
     - Front-end unit bench test ``drop_resets`` (eight camera resets with the core's
       copy one edge late, DROP_COUNT after every core edge), which fails without the
       mend only with the synchronizer models that resolve at random, since a zero-delay
       simulation never mixes Gray bits

Reading the RTL of release 1.4 the same way found that its mend of S1 stopped one register
short, again a case that a zero-delay simulation does not show. It changed the RTL after
freeze.

.. list-table:: Findings on the release-1.4 RTL
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S3
     - ``rst_core_n`` falls late in a core cycle in which the imager completes a site,
       or in which a THRESHOLD write or read is handed to the table after a write to
       another word. The registers that feed the site tables' access registers were
       still cleared at once, each when the reset reached it, so the first edge could
       load a sum of 0 with a valid strobe, or the table's address, data and write
       enable bit by bit from two accesses. The second edge, before the table's clear,
       wrote that into the SRAM: a SUM half word that is no sum, or a THRESHOLD word
       that no write addressed.
     - Serious
     - The imager, the register block, the pixel buffer's read side and the core's
       copies of the camera and ring resets take the core reset from the same two-stage
       copy as the site tables, so all of them clear after one ``clk_core`` edge. Of
       the logic still cleared at once, only the imager's arm strobe reaches a table pin
       in time, and both states it can select keep the accumulators cleared.
     - Unit bench ``skew`` (two instances of ``ora_top`` that take the core reset before
       and after an edge, each register bit and each register's input seeing the clear
       at random; every THRESHOLD and SUM word read back after resets while sites
       complete, in and around the table's hand-over cycle, and in random traffic)

Reading the RTL of release 1.5 against *ora_top interface*, section Resets, found the
same kind of case in the ring crossing. It changed the RTL after freeze.

.. list-table:: Findings on the release-1.5 RTL
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S4
     - A THRESHOLD or configuration read waits for the core, and ``rst_ring_n`` falls
       just before the ``clk_ring`` edge of a write head for this node, which is just
       before the ``clk_core`` edge that takes the read. The ring reset had cleared the
       node's access state, so the head set the request's write flag, which had no
       reset. With the core's copy of the ring reset resolving one edge late, the core
       carried out a write of the read packet's flits 2 and 3.
     - Serious
     - The node notes the command at the head in a register that the ring reset
       clears, and the request's write flag takes it with flit 3, at the edge that
       flips the request toggle. No register that the core takes loads in reset or
       while the core may still take the request. The response registers already load
       only when the core answers.
     - Unit bench ``ring`` (a synchronizer model that resolves one edge late when its
       input changes just before the edge; the read of a THRESHOLD word and of WINDOW
       waits while the reset falls in that edge order at 85 to 95 MHz, and both are
       read back)
