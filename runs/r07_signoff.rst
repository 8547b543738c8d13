Whole sign-off on the reworked grid
===================================

Commit 595754f: M7 straps every 8 um a net and a 12% global-route reserve on M4 and M5 (see
"Power grid in one pass"). The layout took 15 minutes on eight threads and routed with no overflow
and no router violation. Two whole sign-off runs were made on it: r07 with ``--record``, which
wrote ``runs/signoff.csv``, and r08 with the pending list removed (commit 1030370, same layout).

::

    r07  FAIL  drc          3 of 5 items passed, 2146 s
                 fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ocm:drc:rule/V6.S.1-2-3: remove the row
                 fail pending/rule/M9.S.5: nothing fails under the pending row ocm:drc:rule/M9.S.5: remove the row
         FAIL  ir           2 of 3 items passed, 2162 s
                 fail pending/*: nothing fails under the pending row ocm:ir: remove the row
         SIGNOFF FAIL ocm (not signed off): 26 passed; failed: ir, drc

    r08  PASS  ir           2 of 2 items passed, 2248 s
         PASS  drc          3 of 3 items passed, 2338 s
                 note: the deck ran on 135 of the die's 672 windows; --seed draws others
                 note: 72375 markers lie in 16 rules that stock blocks break too, and are not judged
         PASS  record       17 of 17 items passed, 0 s
         figures: ... power_mw=96.699 period_ns=1 setup_slack_ns=0.03812 hold_slack_ns=0.005332 ...
         SIGNOFF PASS ocm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The r08 run took 55 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (two-pass grid)
     - r07 and r08
   * - setup slack, worst mode at SS (ps)
     - +60.3
     - +38.1
   * - hold slack, worst mode at FF (ps)
     - +9.3
     - +5.3
   * - VDD drop at 1.0 times full load (limit 2.4%)
     - 119.5%
     - 13.2 mV, 1.88%, at port_buffer_431 (186.7, 1.35)
   * - VSS drop at 1.0 times full load
     - 115.7%
     - 10.5 mV, 1.50%, at port_buffer_334 (190.1, 1.62)
   * - DRC markers in judged classes
     - 1,679
     - 0
   * - power at full load (typical, SRAMs estimated)
     - 97.0 mW
     - 96.7 mW
   * - cells routed
     - 77,239
     - 77,165

The worst drop still sits at the pass-through's port buffers on the south edge, at half the
16 um figure, as the rail estimate said. The sign-off power adds the specification's fixed SRAM
power (42 mW) to what the fakeram views state, so both figures hold some margin.

Own checks on the same layout, each also seen to fail on its bad input:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - static IR in scan shift at 1.25 times (limit 3%)
     - 75.3 mW, VDD 5.6 mV (0.81%), VSS 6.7 mV (0.96%)
   * - SLVT share (at most 32%)
     - 2,922 of 77,165 cells, 3.79%
   * - utilization, start and final (bar 70%)
     - 52.95% at the floorplan, 55.38% final with taps
   * - clk insertion and register skew (bars 400 ps, 40 ps)
     - 296.0 ps latest, 31.1 ps skew over 16,237 registers; SRAM pins 62.3 ps ahead of the mean
   * - pclk, tck
     - 195.4 ps and 4.0 ps; 128.4 ps and 0.9 ps

The drc check judges a sample of the die's windows, and the mutation check lists four survivors
(16, 22, 99, 106). The bench that followed kills two and argues the other two equivalent (run
record "Bench runs for the surviving mutants").
