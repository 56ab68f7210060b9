Runs
====

One row for each run that decided something. Slack is sign-off's where the source says
so, else the flow's own report at the slow corner; hold is at the fast corner. Area is the
standard-cell area without macros (923,192 um2 of macros on top).

=======================  =======  ================  ========  =======  =========  ========  =====  ============  ===============================
Run                      Commit   Stage reached     WNS (ns)  TNS      Hold (ns)  Overflow  DRC    Area (um2)    Record
=======================  =======  ================  ========  =======  =========  ========  =====  ============  ===============================
first synthesis          15f1e85  synthesis         -1.30     -113.8   n/a        n/a       n/a    n/a           first_synthesis.rst
placement, N = 48        8474b56  detailed place    +1.502    0        n/a        0         n/a    about 1.12 M  placement.rst
first route              ba3d1a6  GDS               +1.494    0        n/a        0         13     n/a           first_route.rst
route trial 3            none     GDS               +1.434    0        +0.076     0         0      n/a           first_route.rst
route trial 6            none     GDS               +1.376    0        +0.080     0         0      n/a           first_route.rst
first whole run          fb8f6ae  sign-off          +1.463    0        +0.073     0         0      1,101,232     signoff_110.rst
recorded sign-off        fb8f6ae  sign-off          +1.463    0        +0.073     0         0      1,101,232     signoff_110.rst
ECO round 1, 115 MHz     fb8f6ae  sign-off          +1.068    0        +0.073     0         0      1,101,232     eco115.rst
ECO trial, 7.0 ns        3fa6c9f  ECO round         -0.756    -98.28   +0.087     n/a       0      n/a           eco_trial.rst
rehearsal, base          3fa6c9f  sign-off          +1.346    0        +0.077     0         0      1,096,279     release_1_0.rst
release 1.0, base        f1b06a0  sign-off          +1.346    0        +0.077     0         0      1,096,279     release_1_0.rst
release 1.0, 115 MHz     f1b06a0  sign-off          +0.950    0        +0.077     0         0      1,096,279     eco115.rst
release bars, base       f1b06a0  sign-off          +1.346    0        +0.077     0         0      1,096,279     release_1_0.rst
release bars, 115 MHz    f1b06a0  sign-off          +0.950    0        +0.077     0         0      1,096,279     release_1_0.rst
grade plan, 7.6923 ns    ad78297  sign-off paths    -0.068    n/a      n/a        n/a       n/a    1,096,279     grade130_plan.rst
grade tree run 1         none     clock tree        n/a       n/a      n/a        n/a       n/a    n/a           grade130.rst
grade tree run 2         none     clock tree        n/a       n/a      n/a        n/a       n/a    n/a           grade130.rst
grade tree run 3         e51965b  GDS               +0.285    0        +0.086     0         0      n/a           grade130.rst
grade first whole run    e51965b  sign-off          +0.285    0        +0.080     0         0      1,096,057     grade130.rst
grade route repair       ad78297  sign-off routing  n/a       n/a      n/a        n/a       0      n/a           grade130.rst
release 1.1, base        6a25eca  sign-off          +1.346    0        +0.077     0         0      1,096,279     release_1_1.rst
release 1.1, 115 MHz     6a25eca  sign-off          +0.950    0        +0.077     0         0      1,096,279     release_1_1.rst
release 1.1, 130 MHz     6a25eca  sign-off          +0.285    0        +0.080     0         0      1,096,057     release_1_1.rst
release bars, 130 MHz    6a25eca  sign-off          +0.285    0        +0.080     0         0      1,096,057     release_1_1.rst
n64 first route          9a1e531  GDS               +1.280    0        +0.093     0         0      n/a           n64.rst
n64 first whole run      9a1e531  sign-off          +1.309    0        +0.086     0         0      1,204,497     n64.rst
grade, routes from M2    e11311b  sign-off routing  +0.282    0        +0.082     0         0      n/a           grade130.rst
n64, routes from M2      e11311b  sign-off routing  +1.285    0        +0.090     0         0      n/a           grade130.rst
release 1.2, base        1a0da7b  sign-off          +1.346    0        +0.077     0         0      1,096,279     release_1_2.rst
release 1.2, 115 MHz     1a0da7b  sign-off          +0.950    0        +0.077     0         0      1,096,279     release_1_2.rst
release 1.2, 130 MHz     1a0da7b  sign-off          +0.287    0        +0.077     0         0      1,096,041     release_1_2.rst
release 1.2, n64         1a0da7b  sign-off          +1.324    0        +0.082     0         0      1,204,587     release_1_2.rst
decap trial, after       fb85dd8  sign-off DRC      n/a       n/a      n/a        n/a       0      n/a           decap.rst
decap trial, forced      fb85dd8  sign-off DRC      n/a       n/a      n/a        n/a       16911  n/a           decap.rst
decaps first, from M1    none     sign-off DRC      +1.335    0        +0.091     0         0      n/a           decap.rst
decaps first, from M2    fb85dd8  GDS               +1.344    0        +0.081     0         0      n/a           decap.rst
ECO trial on fill        dc98b39  ECO round         -0.745    -98.65   +0.081     n/a       0      n/a           decap.rst
first 1.3 build          156fe65  sign-off          +1.356    0        +0.080     0         0      1,096,894     release_1_3.rst
release 1.3, base        5808fe5  sign-off          +1.356    0        +0.080     0         0      1,096,894     release_1_3.rst
release 1.3, 115 MHz     5808fe5  sign-off          +0.960    0        +0.080     0         0      1,096,894     release_1_3.rst
release 1.3, 130 MHz     5808fe5  sign-off          +0.289    0        +0.088     0         0      1,094,950     release_1_3.rst
release 1.3, n64         5808fe5  sign-off          +1.327    0        +0.081     0         0      1,204,410     release_1_3.rst
release 1.3, ECO trial   5808fe5  ECO round         -0.744    -98.52   +0.081     n/a       0      n/a           release_1_3.rst
release bars 1.3, base   5808fe5  sign-off          +1.356    0        +0.080     0         0      1,096,894     release_1_3.rst
release bars 1.3, 130    5808fe5  sign-off          +0.289    0        +0.088     0         0      1,094,950     release_1_3.rst
release bars 1.3, n64    5808fe5  sign-off          +1.327    0        +0.081     0         0      1,204,410     release_1_3.rst
first 1.4 build          a0fecda  sign-off design   n/a       n/a      n/a        0         n/a    n/a           release_1_4.rst
1.4 grade tree, buffers  d77d778  GDS               +0.192    0        +0.080     0         0      n/a           release_1_4.rst
release 1.4, base        d77d778  sign-off          +1.413    0        +0.073     0         0      1,103,631     release_1_4.rst
release 1.4, 115 MHz     d77d778  sign-off          +1.018    0        +0.073     0         0      1,103,631     release_1_4.rst
1.4 grade, first         d77d778  sign-off          +0.189    0        +0.070     0         0      about 1.10 M  release_1_4.rst
release 1.4, n64         d77d778  sign-off          +1.365    0        +0.072     0         0      1,214,677     release_1_4.rst
release 1.4, 130 MHz     3ad4333  sign-off          +0.149    0        +0.067     0         0      1,103,636     release_1_4.rst
first 1.5 build, grade   db27021  clock tree        n/a       n/a      n/a        n/a       n/a    n/a           release_1_5.rst
first 1.5 build, n64     db27021  sign-off          n/a       n/a      n/a        0         0      n/a           release_1_5.rst
release 1.5, base        db27021  sign-off          +1.429    0        +0.081     0         0      1,105,127     release_1_5.rst
release 1.5, 115 MHz     db27021  sign-off          +1.034    0        +0.081     0         0      1,105,127     release_1_5.rst
release 1.5, 130 MHz     0955bad  sign-off          +0.276    0        +0.076     0         0      1,103,302     release_1_5.rst
release 1.5, n64         0955bad  sign-off          +1.382    0        +0.087     0         0      1,213,471     release_1_5.rst
release 1.6, base        1743666  sign-off          +1.387    0        +0.083     0         0      1,100,838     release_1_6.rst
release 1.6, 115 MHz     1743666  sign-off          +0.992    0        +0.083     0         0      1,100,838     release_1_6.rst
release 1.6, 130 MHz     1743666  sign-off          +0.394    0        +0.068     0         0      1,093,441     release_1_6.rst
release 1.6, n64         1743666  sign-off          +1.434    0        +0.077     0         0      1,212,972     release_1_6.rst
=======================  =======  ================  ========  =======  =========  ========  =====  ============  ===============================

The synthesis figure of the first run is synthesis's own estimate before placement. The
route trials ran on intermediate flow scripts that were not committed; their outcome is
in the scripts of commit fb8f6ae, on which the whole sign-off ran. The ECO trial's figures
are the router's own extraction at 7.0 ns, after the round. The runs from commit 3fa6c9f
on are of the RTL with the lanes' reads defined (*Design review*, L1); the rehearsal and
the release built the same layout. The grade rows are at 7.6923 ns; the plan's figure is
the release-1.0 base timed at that period. The grade's tree runs 1 and 2 stopped in the
clock-tree stage and the first whole run failed on one routing error (record
*The 130 MHz grade*); the route-repair row is sign-off's routing check alone on the
repaired layout.

The n64 rows are the 64-site derivative at 9.0909 ns; its first whole run judged the
routed layout before the route repair stage and failed only on the record check, which
wants a recorded run. The rows "routes from M2" are the flow's own slack with sign-off's
routing check alone on the layouts routed with detailed routes off Metal1.

The rows "decap trial" judge the release-1.2 base's routed layout with decoupling cells
placed after its detailed route, by the filler's choice and forced over the wires; the
rows "decaps first" are the base's route stage with the cells placed before the detailed
route, from Metal1 (the base's setting until then, not committed) and from Metal2 (record
*Decoupling cells in the rows*). The first 1.3 build's row is the base's; its grade passed
too, and its derivative's sign-off was ended by the out-of-memory killer (record *Release
1.3*). The ECO trial rows at 7.0 ns give the router's extraction after the round; the
release row's DRC column is the router's, and sign-off's DRC of that result is in the
record.

The rows "release bars 1.3" are ``signoff run --release`` on the release build's layouts
of the base, the 130 MHz grade and the derivative after the release, from a checkout of
commit c229a56 (the release's sign-off inputs, with the figures that the release build
recorded); DRC there ran the kit's 590 main rules (record *Release 1.3*, section Release
bars).

The release-1.4 rows are of the RTL with the reset mends (*Design review*, S1 and S2).
The first 1.4 build was stopped when sign-off's design check failed on the bench and
the grade's clock-tree stage stopped; the row "1.4 grade tree, buffers" is the flow's own
routed figures after the stage gave the pixel buffer's read clocks buffers of their own.
The first grade sign-off passed but its macro clock report failed, and the grade was
built and signed off again at commit 3ad4333 (record *Release 1.4*). Its cell area is
sign-off's figure rounded as its log printed it.

The release-1.5 rows are of the RTL with the core reset in step for the site tables
(*Design review*, S3). In the first 1.5 build the grade's clock-tree stage stopped on the
row table's read clock, and the derivative's sign-off failed its electrical check on the
unbuffered port ``rst_core_n`` and was stopped; both were built and signed off again at
commit 0955bad, each in a build folder of its own (record *Release 1.5*).

The release-1.6 rows are of the RTL with the ring node's write flag loaded with the
packet's last flit (*Design review*, S4). One ``make signoff`` built and signed off all
four databases (record *Release 1.6*).
