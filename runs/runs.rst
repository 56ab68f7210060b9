Runs
====

One row for each run that decided something. Slack is sign-off's where the source says
so, else the flow's own report at the slow corner; hold is at the fast corner. Area is the
standard-cell area without macros (923,192 um2 of macros on top).

=====================  =======  ================  ========  =======  =========  ========  =====  ============  ===============================
Run                    Commit   Stage reached     WNS (ns)  TNS      Hold (ns)  Overflow  DRC    Area (um2)    Record
=====================  =======  ================  ========  =======  =========  ========  =====  ============  ===============================
first synthesis        15f1e85  synthesis         -1.30     -113.8   n/a        n/a       n/a    n/a           first_synthesis.rst
placement, N = 48      8474b56  detailed place    +1.502    0        n/a        0         n/a    about 1.12 M  placement.rst
first route            ba3d1a6  GDS               +1.494    0        n/a        0         13     n/a           first_route.rst
route trial 3          none     GDS               +1.434    0        +0.076     0         0      n/a           first_route.rst
route trial 6          none     GDS               +1.376    0        +0.080     0         0      n/a           first_route.rst
first whole run        fb8f6ae  sign-off          +1.463    0        +0.073     0         0      1,101,232     signoff_110.rst
recorded sign-off      fb8f6ae  sign-off          +1.463    0        +0.073     0         0      1,101,232     signoff_110.rst
ECO round 1, 115 MHz   fb8f6ae  sign-off          +1.068    0        +0.073     0         0      1,101,232     eco115.rst
=====================  =======  ================  ========  =======  =========  ========  =====  ============  ===============================

The synthesis figure of the first run is synthesis's own estimate before placement. The
route trials ran on intermediate flow scripts that were not committed; their outcome is
in the scripts of commit fb8f6ae, on which the whole sign-off ran.
