First routed layouts and the first sign-off attempt
===================================================

The first layout to GDS (commit ba3d1a6) routed with setup +1.49 ns, 332 hold buffers
and 13 Metal1 spacing markers. The whole sign-off run on it stopped at once in every
layout and timing check::

  ERROR placement    0 of 1 items passed, 1 s
          error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA
          GENERATE rule in technology (viaTop1Array).

Diagnosis. The flow read the kit's technology LEF, which names the Metal5 to TopMetal1 via
rule ``viaTop1Array``. Sign-off reads the platform's technology LEF, which names the same
rule ``viagen56`` and has a different TopMetal1 pitch. A DEF written with one cannot be read
with the other. Fix: every stage reads the platform's technology, cell and macro LEF.

The trials that followed, each judged with sign-off's layout and timing groups:

======  ===========================================  ========  =========  =======  ========
Trial   Change                                       WNS (ns)  Hold (ns)  Markers  Antennas
======  ===========================================  ========  =========  =======  ========
1       platform LEF, slow and fast corners loaded   +1.329    +0.015     8        129 nets
2       SRAM clock pins on the nearest leaf          n/a       n/a        8        2 nets
3       a free site beside each turned or2           +1.419    +0.079     0        0
4       repair on extracted wires after the route    n/a       +0.083     0        0
5       SRAM clock pin on the leaf nearest the mean  +1.273    +0.087     0        0
6       cluster diameter 120 um instead of 60        +1.376    +0.080     0        0
======  ===========================================  ========  =========  =======  ========

Causes found on the way:

- Antennas (129 nets, ratios up to 226 on Metal4) appeared only once the platform's LEF was
  read. Bridges first and then diode-only rounds cleared them.
- All eight Metal1 markers lay 0.105 um left of an ``sg13g2_or2_1`` turned R180, where the
  router's access to its output pin ends past the cell edge beside the neighbour's Metal1.
  One free site on each side of that cell cleared them.
- Hold missed by 0.028 ns at the fast corner into a site-table data pin in one rebuild,
  because the macro's clock leaf lay 83 um away and arrived 140 ps after the launching
  register. The SRAM clock pins now go to the leaf whose arrival is nearest the registers'
  mean, and setup and hold are repaired again on extracted wires after the first route.
- A 60 um cluster diameter held the leaves to 2.8 sinks each against a limit of 8. At 120 um
  the core tree fell from 5,145 to 3,394 buffers and its latency from 1.82-2.00 ns to
  1.71-1.86 ns.

The figures of trials 2 and 4 that are marked n/a were not recorded. The trial layouts are
not kept.
