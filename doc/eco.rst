=====================
ora_top timing ECO
=====================

The 115 MHz revision of ``ora_top`` is made from the routed 110 MHz base by timing ECO
rounds. A round resizes cells, inserts buffers and moves the new or changed cells on the
routed database, routes again only the nets whose pins changed, and proves its netlist
equal to the frozen RTL. The RTL, the registers, the scan chains, the clock tree, the
macros, the pins and the outline stay as they are. This guide tells you how to run the
rounds, what a round may change, and how to read what it writes.


Running the rounds
==================

``make eco`` runs rounds from the routed base (``build/flow/route/ora_top.odb``) until
timing is met or ``ECO_ROUNDS`` rounds have run, and proves each round's netlist equal
to the RTL. ``make signoff`` runs it after the base's sign-off, then signs off the
result with ``signoff/ora_top-eco115.toml`` and runs the own checks on it.

.. list-table:: Settings of ``eco/eco.mk``
   :header-rows: 1
   :widths: 24 22 54

   * - Variable
     - Default
     - Meaning
   * - ``ECO_PERIOD``
     - 8.6957
     - Core clock period of the rounds, in ns
   * - ``ECO_ROUNDS``
     - 3
     - Most rounds that ``make eco`` runs
   * - ``ECO_BUDGET_PCT``
     - 4
     - Instances that all rounds together may touch, in percent of the base's instances
   * - ``ECO_START``
     - routed base
     - Database that the first round starts from
   * - ``ECO_BUILD``
     - ``build/eco``
     - Folder of the rounds, with ``round1``, ``round2`` and ``final``

Each later round starts from the previous round's database. The first round times its
start on the parasitics of the base's sign-off run (``build/signoff/ora_top/parasitics``)
when they are newer than the base, and later rounds on those of the ECO's own sign-off
run. Otherwise the round extracts the start itself, and its record says which it used.
To run one more round by hand, give its number: ``make eco-round ECO_ROUND=2``, then
``make eco-equivalence ECO_LAYOUT=build/eco/round2``.

``make eco-trial`` runs one round at 7.0 ns in ``build/eco_trial`` and then checks that
the record fails on a budget below that round's count. It is a test of the stage and
its layout is never handed over.


What a round may change
=======================

The round script is ``eco/round.tcl``. Before the repair it marks every clock net, every
cell that drives one, every register and every macro as not to be touched. The setup
repair may size cells up and insert buffers. It swaps no pins, copies no gates, removes
no buffer (so the base's hold cells stay), sizes no cell down and leaves the clock tree
alone. The round reads the ``func`` and ``shift`` constraints, with a shift scene at the
fast corner, and hold of both modes is repaired only where the fast corner falls below
the route stage's hold margin of 0.03 ns. The repair works on wires estimated from the
incremental global routes, and aims 0.05 ns past zero to cover the spread between those
wires and sign-off's extraction. Hold of both modes is checked against the margin after
the repair and again on the round's own extraction at the end; the round stops with an
error if either is short.

After the repair, every cell that kept its master and place is locked, detailed
placement legalizes only the new and resized cells, and the locks are lifted again. The
wires of each net whose pins changed or moved are removed. The rows are then filled as
the route stage fills them, decoupling cells first and fill cells in what they leave,
and the router routes the freed nets alone, round the decoupling cells. On routed rows
the filler puts no decoupling cell where a wire runs, so the cells come back where the
route stage had them, except where a new or moved cell now stands. Antenna faults on the
new wires are repaired as in the route stage, with the fill taken out and put back
around the diodes. The supplies are connected, and the round's figures count the
start's decoupling cells, its own, and those that stand in the same place.


Reading a round
===============

Each round folder holds the database, DEF, GDS and netlist of the round, the parasitics
it extracted (``ora_top.spef``), the cell tables before and after (``start_cells.tsv``,
``end_cells.tsv``), the setup ends that miss before and after (``failing_start.tsv``,
``failing_end.tsv``), the router's DRC report, the antenna reports, the timing report,
the row fill (``fill.txt``), the hold checks of both modes (``hold_modes.tsv``), the
round's figures (``figures.txt``, with the decoupling cells kept in place), its log, and
``record.txt``. The table of all rounds is ``final/rounds.txt``.

.. list-table:: Lines of ``record.txt``
   :header-rows: 1
   :widths: 28 72

   * - Line
     - Meaning
   * - timing
     - Setup and hold WNS and TNS at the start, after the repair (on estimated wires)
       and after the reroute (on extracted wires)
   * - setup ends missing
     - Ends under zero slack, split by what starts their worst path. An end behind a
       macro's read can only be mended by the clock tree, which the round leaves alone.
   * - instances
     - Cells added, removed, resized and moved in this round and since the base. A
       resized cell that also moved counts once.
   * - budget
     - The budget in instances and the share of it used since the base. The record
       ends with FAIL and the round stops when the count is over the budget.
   * - nets rerouted, DRC, antenna
     - Nets whose wires were removed and routed again, router markers and antenna
       faults after the reroute
   * - frozen cells
     - ``unchanged``, or the clock cells, registers or macros that changed, which also
       ends the record with FAIL
   * - timing met
     - ``yes`` when setup and hold WNS are at least zero after the reroute

The equivalence proof of a round is in ``roundN/equivalence/equivalence.log``. Its last
line gives the verdict. Only ``EQUIVALENT (exit 0)`` passes. The proof compares the
round's netlist, with the scan enable held at 0 and the scan outputs taken off, against
a reference written from the RTL, and every x of that reference must agree for each of
its values, so no difference can hide behind one. The job is the same as the one that
CI runs on the placed netlist, and ``make equivalence-selftest`` shows it failing on a
netlist with one gate changed.


What the trial showed
=====================

The trial at 7.0 ns is recorded in the run record *Trial of the ECO stage at 7.0 ns*.
The SRAM reads, captured straight into registers, are the worst paths at any period
below about 7.6 ns, and no round can shorten them. On the 20 ends behind logic, which
missed by up to 0.256 ns, the round met every one with 361 instances touched (0.66%),
649 nets rerouted, no router marker and no antenna fault, and its netlist was proved
equal to the RTL. The first trial rounds made no change at all until the repair was
moved onto estimated wires and allowed to close the ends within its reach, which is
why the round script does both.


Sign-off of the revision
========================

``signoff/ora_top-eco115.toml`` signs off the final round's layout with the base's
limits, the core period of 8.6957 ns in the ``func`` mode, the power workload at that
period, and a ``[frozen]`` table that holds the logic, ports, pins, outline and clock
tree to the base's final layout. The record of each revision's sign-off run is listed in
the run table.
