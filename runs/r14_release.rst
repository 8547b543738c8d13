Release 1.0 from a clean clone
==============================

Run r14 is the release of commit 38d5654. The repository was cloned into an empty folder, with an empty
HOME and no build folder, and ``make ci`` and then ``make release`` were run in it (``make release`` is
``make signoff`` with the whole sign-off under ``--release``). Other runs (the DRC draws of r13) shared the
15 cores of the machine for the first 45 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make ci``
     - 16.3 min (977 s)
     - "7 passed, 0 failed"
   * - ``make release``: clock tree to GDS (synthesis and placement were built by ``make ci``)
     - 19 min
     - synthesized netlist and final DEF identical byte for byte to those of r08, r10 and r11
       (final DEF sha256 6fb15f69f87f...)
   * - ``make release``: whole sign-off under the release bars
     - 58 min
     - SIGNOFF PASS, 29 checks
   * - ``make release``: own checks, bad cases and hand-off set
     - 8 min
     - every check passes, every bad case fails as it must
   * - total
     - 101.5 min (6,091 s)
     - both make calls exit 0

The verdict lines:

::

    PASS  slack        78 of 78 items passed, 1022 s
    PASS  ir           2 of 2 items passed, 2082 s
    PASS  drc          3 of 3 items passed, 2273 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
            note: 72375 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_subcarriers_per_kcycle=2000 bench_lane_occupancy_permille=1000 synth_cells=63502
             die_area_um2=65171 core_area_um2=63827 cell_area_um2=11963 wire_length_um=7.2925e+05
             power_mw=96.699 period_ns=1 setup_slack_ns=0.03812 hold_slack_ns=0.005332
    SIGNOFF PASS ocm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks in the same run:

::

    scan shift: 16321 flops, 1277 shift cycles            (all 16 chains shift; bad case: chain 5 fails)
    PASS SLVT share: 2,922 of 77,165 cells, 3.79%, bar 32%
    PASS final utilization: 55.38% of the core with taps and macros, bar 70%
    PASS clk insertion delay: latest register arrival 296.0 ps, bar 400 ps
    PASS clk register skew: 31.1 ps over 16237 registers, bar 40 ps
    PASS static IR shift at 1.25 times, limit 3.0 % of 0.70 V, 207 feed points
    VDD     75.34       5.6     0.81  PASS
    VSS     75.34       6.7     0.96  PASS
    FAIL static IR shift_one_bump at 1.25 times ...         (the bad case, as it must)
    handoff check: passed
    handoff sdc func_ss.sdc: 14332 settings against the mode's own ..., 0 differ, 0 missing, 0 extra, 0 not compared
    handoff replay sdc/func_ss.sdc: 71404 end points ..., 0 more lenient, 0 missing, 0 extra, 1380 stricter by up to 24.16 ps
    handoff scan: 16 chains of 1020 to 1021 flops, 16321 scan flops, 1 lockup latches, every SI driven by the element before
    handoff ir full_load: VDD 13.17 mV, 1.88 % at 1.00 times (2.35 % at 1.25), 96.70 mW
    handoff ir shift: VDD 5.64 mV, 0.81 % at 1.25 times, 75.34 mW

The BIST check on the final netlist passed on good memories and named the seeded macro and address, and the
four-state reset check passed with ``trst_n`` low; their bad cases (a seeded fault on the wrong macro,
``trst_n`` high, a cut reset) failed. The hand-off SDC checks passed in all eight scenes, and the hand-off
timing found no failing end point in any mode or corner (worst setup +30.2 ps at SS, worst hold +5.0 ps at FF
on the hand-off SPEF, against +38.1 and +5.3 ps in the sign-off, which extracts its own parasitics).

Compared with r08, the last whole run before the release, every figure of the sign-off is the same, and the
goals check now also judges the outline goal of the locked limits (65,171 um2, at most 65,200).

Not checked here: the DRC check judged its default draw of windows only (r13 adds four more), and the
equivalence of 357 of 52,422 compare points rests on random simulation, as in every earlier run.
