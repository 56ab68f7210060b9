Decoupling cells in the rows
============================

Until release 1.2 the route stage filled the rows with fill cells alone and said that the
kit's decoupling cells break Metal1 rules, with no run behind the statement. The kit's
``sg13g2_decap_4`` (4 sites) and ``sg13g2_decap_8`` (7 sites, 3.36 um) are class CORE
SPACER and carry Metal1 supply fingers across the cell. This record holds the runs that
showed what happens when they are placed after the detailed route and before it, and
the choice of the base's lowest routing layer that followed (*Design review*, E1). The
figures of each database in the release build are in the run record *Release 1.3*.

Placed after and before the detailed route
------------------------------------------

Start of the "after" layouts: the release-1.2 base's routed database (build of commit
1a0da7b, final DEF SHA-256 beginning 72449dc4481a), routed from Metal1 with fill cells
alone. ``make decap-trial DECAP_TRIAL_START=...`` (``flow/decap_trial.tcl``, commit of
this record) takes the fill out and writes two layouts:

* after: the rows filled again by the route stage's fill (``flow/fill.tcl``): decoupling
  cells first, then 2- and 1-site fill cells. The filler does not put a decoupling cell
  where it would meet a routed wire, and fills that gap with fill cells.
* forced: the same, with every gap that the filler kept from decoupling cells given them
  as an empty gap would get them, over the wires.

The "before" layout is the route stage of commit fb85dd8 with the lowest detailed-route
layer set back to Metal1, the base's setting until this release: the rows are filled
with decoupling cells before the first detailed route, and the router routes round them.

Each layout's GDS was judged by ``signoff run signoff/ora_top.toml --only drc`` (all 862
rules of the kit's deck, own output folder each).

.. list-table:: Decoupling cells placed after and before the detailed route, base
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - After, filler's choice
     - After, forced over wires
     - Before the detailed route
   * - Final DEF, SHA-256
     - 9e4b83aa7d08
     - 1a809f98542f
     - 6d3c33d18b4e
   * - Decoupling cells (7-site, 4-site)
     - 72,078 (64,055, 8,023)
     - 90,088 (79,774, 10,314)
     - 89,925 (79,682, 10,243)
   * - Share of the free sites
     - 75.51% of 636,322
     - 94.24% of 636,322
     - 94.13% of 636,116
   * - Area
     - 871,778 um2
     - 1,088,049 um2
     - 1,086,365 um2
   * - Router's check
     - 0
     - 75,569 (59,605 shorts, 15,964 Metal1 spacing)
     - 0 (16,939 faults in the router's first pass, all repaired)
   * - Sign-off DRC, 862 rules
     - PASS, 0 markers
     - FAIL, 16,911 markers: M1.b 15,800, M1.a 1,111
     - PASS, 0 markers

Every marker of the forced layout lies in a decoupling cell that was forced over a wire
(``flow/drc_markers.py`` on sign-off's KLayout reports and the DEF: 16,931 report entries,
which sign-off counts as 16,911, in 6,852 of the 40,012 forced cells):

.. list-table:: Markers of the forced layout by rule and cell
   :header-rows: 1
   :widths: 40 30 30

   * - Rule
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
   * - M1.b, Metal1 space or notch at least 0.18 um
     - 13,937
     - 1,883
   * - M1.a, Metal1 width at least 0.16 um
     - 824
     - 287

The first places, in um: M1.a at (1762.74, 1246.47) in FORCED_37154 and (1707.07,
1253.20) in FORCED_37538; M1.b at (354.94, 920.33) and (1129.15, 425.49). Each marker's
rule, place, instance and cell is in ``runs/decap_trial_markers.csv``, written by
``flow/drc_markers.py``. The router's 59,605 shorts are no DRC rule, since the shapes of
one layer merge; LVS was not run on the forced layout.

What the runs show: the kit's decoupling cells are clean where no routed Metal1 crosses
them. Placed over routed Metal1 they break M1.b where a finger meets a wire and M1.a
where the merged shapes leave a sliver; that is the case the old statement described.
Placed before the detailed route they are obstructions, and the router left no marker.
Placed after it by this filler they are clean too, but the filler leaves out a fifth of
them (119,197 sites of wide gaps kept for fill cells over wires). The route stage's
statement was replaced: the rows are filled with decoupling cells before each detailed
route.

The base's lowest routing layer
-------------------------------

With the decoupling cells in, the router's result and the global router's map on the
same database (the base's clock-tree database of commit fb85dd8, ``make
congestion-fill``, which fills the rows before global routing where the route stage
fills them after it) read:

.. list-table:: Global routing of the base without and with decoupling cells in the rows
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fill cells alone
     - Decoupling cells
   * - Metal1 capacity (global routing tracks)
     - 348,466
     - 150,199
   * - Metal1 demand
     - 9,988 (2.87%)
     - 3,479 (2.32%)
   * - Metal2 to Metal5 use
     - 36.61%, 27.43%, 20.15%, 15.62%
     - 36.15%, 28.16%, 20.35%, 16.02%
   * - Tightest area, share of what detailed routing can fill
     - 88%, at (1555.2, 578.8) um
     - 96%, at (1555.2, 564.4) um
   * - Overflow
     - 0
     - 0

.. list-table:: The base's detailed route with decoupling cells, by lowest layer
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (route stage, first detailed route unless named)
     - From Metal1
     - From Metal2
   * - Faults of the router's first pass
     - 16,939
     - 339
   * - Router's wall time, first detailed route
     - 10.6 s
     - 6.8 s
   * - Wire length, final
     - 3,369,930 um, 21,555 um on Metal1
     - 3,367,783 um, none on Metal1
   * - Vias, final
     - 436,760
     - 445,383 (+2.0%)
   * - Setup and hold, stage's extraction
     - +1.335 ns, +0.091 ns
     - +1.344 ns, +0.081 ns
   * - Faults left
     - 0
     - 0

The decoupling cells take 57% of Metal1's capacity; in what is left, the router's first
pass met 50 times as many faults from Metal1 as from Metal2, and Metal1 still carried
21.6 mm of signal wire that must pass between the cells' fingers beside the pins. From
Metal2 the wire length is the same, with 2% more vias and a shorter route, and Metal1
then holds only the vias onto the pins, as in the grade and the derivative since
release 1.2, where sign-off's routing check had misread a patched slot between a Metal1
wire and its own pin (record *The 130 MHz grade*). The base now routes from Metal2 up as
well, so all databases share one router setting (``detail_route_bottom_layer`` in
``flow/config.tcl``).

Refills and the timing ECO
--------------------------

The route stage fills again after each later repair and antenna round, and the timing
ECO round fills after its incremental global route and before its detailed route
(*Design review*, H1). A refill on routed rows puts the decoupling cells back where no
wire runs, which is where the earlier route had them. In the ECO trial at 7.0 ns (round
of commit dc98b39 on a base laid out by commit fb85dd8; 235 cells added, 126 resized,
634 nets rerouted), 89,359 of the start's 89,904 decoupling cells stood in the same
place after the round, 367 were new, and the router's check was clean; the round of the
release build and its DRC are in the run record *Release 1.3*.
