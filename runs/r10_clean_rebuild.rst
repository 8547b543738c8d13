Clean rebuild with make signoff
===============================

Commit 3bbac91 (layout and RTL as in r08), cloned into an empty folder and built with ``make signoff``
under an empty HOME: synthesis, the layout stages, the whole sign-off run, every own check with its bad
case, and the hand-off views. It took 72 minutes on eight layout threads and ended without error.

::

    SIGNOFF PASS ocm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS record       17 of 17 items passed, 0 s
    PASS static IR shift at 1.25 times, limit 3.0 % of 0.70 V, 207 feed points
    PASS SLVT share: 2,922 of 77,165 cells, 3.79%, bar 32%
    PASS final utilization: 55.38% of the core with taps and macros, bar 70%
    PASS clk register skew: 31.1 ps over 16237 registers, bar 40 ps
    handoff check: passed

The synthesized netlist and the final DEF are byte for byte those of r07, so every figure of r07 and
r08 holds for this commit. The bad cases failed as intended (a broken chain, a seeded fault named as
another macro, trst_n held high, a cut reset, every cell SLVT, a shrunk core, a register behind eight
buffers, one bump a rail, a cut timing model and a renamed port).
