Timing ECO to 115 MHz
=====================

The 115 MHz revision is made by ``make eco`` from the routed 110 MHz base. In the release
build of commit f1b06a0, ``make signoff`` ran one round on the base that had just passed
its sign-off, with the core period at 8.6957 ns and the base's sign-off parasitics at the
slow and fast corners. The round's record::

  core clock period   8.6957 ns
  parasitics          sign-off, build/signoff/ora_top/parasitics/slow_1p08V_125C.spef,
                      build/signoff/ora_top/parasitics/fast_1p32V_m40C.spef

  timing (ns)             start  repaired   routed
  setup WNS               0.936     0.957    0.940
  setup TNS               0.000     0.000    0.000
  hold WNS                0.075     0.099    0.087

  setup ends missing              start           routed
  after a macro                       0                0
  after logic                         0                0

  instances            this round  since base
  touched                       0           0
  budget              2176 instances, 4% of the base's 54413
  nets rerouted       0
  DRC after reroute   0
  antenna faults      0
  run time            16 s (read 4, repair 1, place 1, route 1, timing 3)
  timing met          yes

The base meets 115 MHz with 0.94 ns to spare, because every SRAM read is captured
straight into a register and the row-step loop was pipelined for the faster clock from
the start. No end missed setup or the route stage's hold margin, so the repair made no
change, the round touched no instance and rerouted no net, and its final DEF equals the
base's byte for byte. The equivalence proof of the round's netlist against the RTL passed
(7 s). The whole round with its GDS merge and proof took 23 s.

=======  ========  ==========  ==========  =========  ========  =====
Round    Period    Setup WNS   Setup TNS   Hold WNS   Touched   DRC
=======  ========  ==========  ==========  =========  ========  =====
1        8.6957    +0.940      0           +0.087     0         0
=======  ========  ==========  ==========  =========  ========  =====

Sign-off at 115 MHz
-------------------

``make signoff`` then ran the whole of ``signoff/ora_top-eco115.toml`` on the round's
layout, with the power workload at 8.6957 ns, and the own checks on its database. Lines of
the report::

  OPEN  frozen       0 of 1 items passed, 13 s
          error run: frozen.start is the final layout itself [open: tool: frozen.start is
          the final layout itself]
  PASS  slack        42 of 42 items passed, 439 s
  PASS  power        5 of 5 items passed, 972 s
  PASS  ir           2 of 2 items passed, 1345 s
  PASS  drc          3 of 3 items passed, 2628 s
  PASS  mutants      2 of 2 items passed, 3348 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN ora_top-eco115 (not signed off): 29 passed; open: frozen; not applicable:
  rebuilt, levels, faults, record

.. list-table:: Figures of the revision's sign-off run
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ``func``, slow corner, at 8.6957 ns
     - +0.950 ns
   * - Hold slack, fast corner, ``func`` and ``shift``
     - +0.082 ns and +0.077 ns
   * - Setup slack, ``shift``, slow corner
     - +16.438 ns
   * - Clock skew, port registers from the mean arrival
     - 0.255 ns, 0.150 ns
   * - Power in the workload run at 8.6957 ns
     - 31.8 mW
   * - Static IR drop
     - 0.068% (0.82 mV)
   * - Router and DRC markers
     - 0 and 0
   * - Lines and branches covered, mutants caught
     - 100%, 100%, 30 of 30 and 19 of 20

The own checks passed on the revision's database: scan shift through all ten chains, the
four-state reset simulation, 59.00% utilization, clock skew and insertion at each corner,
and no TopMetal2 shape. The power workload now runs at the revision's period, and power
and drop passed in the whole run. The verdict is open on the frozen row alone.

The frozen check compares the final layout with the base's. Since the round changed
nothing, the two DEF files are the same, and the command stops with "frozen.start is the
final layout itself". The row stands in ``signoff/pending`` with the command's words. No
instance was touched to give the check a difference to judge. The round's own record,
which compares the two databases cell by cell, found no cell added, removed, resized or
moved, and ``make eco-trial`` shows that record counting a real change (run record
*Trial of the ECO stage at 7.0 ns*).

Release 1.4
-----------

The release-1.4 build (commit d77d778, run record *Release 1.4*) ran the round again on
the base of the mended RTL, at 8.6957 ns on the base's sign-off parasitics::

  timing (ns)             start  repaired   routed
  setup WNS               0.998     1.011    1.015
  setup TNS               0.000     0.000    0.000
  hold WNS                0.066     0.100    0.080

  instances            this round  since base
  touched                       0           0
  budget              2161 instances, 4% of the base's 54035
  nets rerouted       0
  DRC after reroute   0
  antenna faults      0
  run time            23 s (read 10, repair 2, place 1, route 2, timing 2)
  frozen cells        unchanged
  timing met          yes

=======  ========  ==========  ==========  =========  ========  =====
Round    Period    Setup WNS   Setup TNS   Hold WNS   Touched   DRC
=======  ========  ==========  ==========  =========  ========  =====
1        8.6957    +1.015      0           +0.080     0         0
=======  ========  ==========  ==========  =========  ========  =====

The whole sign-off of the revision passed 29 checks (setup +1.018 ns, hold +0.073 ns in
both modes, power 32.42 mW, drop 0.066%), and the own checks passed on its database.
The verdict is SIGNOFF OPEN on the frozen row alone, with the same words as before.

Release 1.5
-----------

The release-1.5 build (commit db27021, run record *Release 1.5*) ran the round on the
base of the RTL with the core reset in step for the site tables, at 8.6957 ns on the
base's sign-off parasitics::

  timing (ns)             start  repaired   routed
  setup WNS               1.008     0.989    1.003
  setup TNS               0.000     0.000    0.000
  hold WNS                0.077     0.099    0.089

  instances            this round  since base
  touched                       0           0
  budget              2158 instances, 4% of the base's 53966
  nets rerouted       0
  DRC after reroute   0
  antenna faults      0
  run time            44 s (read 14, repair 11, place 0, route 4, timing 4)
  frozen cells        unchanged
  timing met          yes

=======  ========  ==========  ==========  =========  ========  =====
Round    Period    Setup WNS   Setup TNS   Hold WNS   Touched   DRC
=======  ========  ==========  ==========  =========  ========  =====
1        8.6957    +1.003      0           +0.089     0         0
=======  ========  ==========  ==========  =========  ========  =====

The whole sign-off of the revision passed 29 checks (setup +1.034 ns, hold +0.081 ns in
both modes, power 32.36 mW, drop 0.075%), and the own checks passed on its database.
The verdict is SIGNOFF OPEN on the frozen row alone, with the same words as before; the
round touched nothing, so the revision's final DEF is the base's (SHA-256
10d826a3e540).

Release 1.6
-----------

The release-1.6 build (commit 1743666, run record *Release 1.6*) ran the round on the
base of the RTL with the ring node's mended write flag, at 8.6957 ns on the base's
sign-off parasitics::

  timing (ns)             start  repaired   routed
  setup WNS               0.953     0.964    0.968
  setup TNS               0.000     0.000    0.000
  hold WNS                0.074     0.100    0.091

  instances            this round  since base
  touched                       0           0
  budget              2172 instances, 4% of the base's 54316
  nets rerouted       0
  DRC after reroute   0
  antenna faults      0
  run time            32 s (read 11, repair 5, place 0, route 3, timing 3)
  frozen cells        unchanged
  timing met          yes

=======  ========  ==========  ==========  =========  ========  =====
Round    Period    Setup WNS   Setup TNS   Hold WNS   Touched   DRC
=======  ========  ==========  ==========  =========  ========  =====
1        8.6957    +0.968      0           +0.091     0         0
=======  ========  ==========  ==========  =========  ========  =====

The whole sign-off of the revision passed 29 checks (setup +0.992 ns, hold +0.083 ns in
both modes, power 32.63 mW, drop 0.079%), and the own checks passed on its database.
The verdict is SIGNOFF OPEN on the frozen row alone, with the same words as before; the
round touched nothing, so the revision's final DEF is the base's (SHA-256
779f7e56d498).

Earlier runs
------------

At commit fb8f6ae the same round on the base of the frozen RTL also touched nothing
(setup +1.066 ns). Its whole sign-off passed 27 checks and failed power and drop,
because the workload ran the core clock at the base's 9.09 ns. The configuration now
passes the bench the 8.6957 ns period, and the release build's whole run passed both.
