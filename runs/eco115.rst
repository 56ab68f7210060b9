Timing ECO to 115 MHz
=====================

``make eco`` ran one round on the routed 110 MHz database of commit fb8f6ae, with the core
period at 8.6957 ns and sign-off's parasitics of the base at the slow and fast corners.
The round's record::

  timing (ns)             start  repaired   routed
  setup WNS               1.051     1.051    1.066
  setup TNS               0.000     0.000    0.000
  hold WNS                0.068     0.068    0.077
  instances            this round  since base
  touched                       0           0
  budget              2159 instances, 4% of the base's 53986
  timing met          yes

The base already meets 115 MHz with about 1 ns to spare, because the row-step loop and
the SRAM reads were pipelined for the faster clock from the start. The round therefore
touched no instance and rerouted no net, and the ECO database equals the base. The
equivalence proof of the round's netlist against the frozen RTL passed.

=======  ========  ==========  ==========  =========  ========  =====
Round    Period    Setup WNS   Setup TNS   Hold WNS   Touched   DRC
=======  ========  ==========  ==========  =========  ========  =====
1        8.6957    +1.066      0           +0.077     0         0
=======  ========  ==========  ==========  =========  ========  =====

Sign-off at 115 MHz. The whole run of ``signoff/ora_top-eco115.toml`` passed 27 checks,
with setup slack +1.068 ns and fast-corner hold +0.073 ns, and failed two::

  FAIL  power        4 of 5 items passed, 680 s
          fail period/clk_core: the workload test=workload runs clk_core at 9.09 ns, and the
          mode func signs it off at 8.6957 ns; pass the bench that period in power.workload
  ERROR ir           0 of 1 items passed, 680 s
  OPEN  frozen       ... frozen.start is the final layout itself
  SIGNOFF FAIL ora_top-eco115 (not signed off): 27 passed; failed: power, ir; open: frozen

Diagnosis and fix. The ECO's configuration took its power workload from the base, whose
bench runs the core clock at 9.09 ns. It now passes the bench the 8.6957 ns period, and
the power and drop checks were run again alone. Both passed, at 32.3 mW and a static
drop of 0.066%, and their figures were recorded.

The frozen check cannot judge a round that changed nothing, because its start and its
final layout are then the same file content. It stands open in the pending list as a
fault of the command, and the round's own record, which compares the two databases cell
by cell, stands in for it.
