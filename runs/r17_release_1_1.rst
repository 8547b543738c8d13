Release 1.1 from a clean clone
==============================

Run r17 is the release of commit 9064423. The repository was cloned into an empty folder, with an empty
HOME and no build folder, and ``make ci`` and then ``make eco_release`` were run in it. ``make eco_release``
rebuilds release 1.0's routed database, runs the ECO of release 1.1 on it, and runs the sign-off of
``signoff/ocm_eco1.toml`` under the release bars, followed by every own check with its bad case and the
hand-off set. The drc draws of run r18, three or four at a time, shared the 15 cores of the machine the whole
time.

A first try at commit fe26dfe stopped after release 1.0's rebuild: the cone comparison's make rule named
the patched copy's netlist before the file that defines it was read, so from an empty build folder the copy
was not synthesized first (``FileNotFoundError: ... build/ocm_eco1/synth/ocm.v``). The working build had
the netlist from earlier steps and had not shown it. Commits f831c91 and 9064423 fixed the order, and the
ECO's layout was then rebuilt from an empty ECO folder on the first try's base (same final DEF, sha256
a7c30ce0...) before r17 was started on a new clone.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make ci``
     - 14.0 min (842 s)
     - "8 passed, 0 failed", including the lock, design and bench checks of ``ocm_eco1`` on the patched copy
   * - ``make eco_release``: release 1.0 from the clock tree to GDS (synthesis and placement were built by
       ``make ci``)
     - 12.5 min
     - final DEF sha256 6fb15f69f87f9889fe28c1fd76c9c096aeb39b10d49382f809f6697dc58bcee2, identical to r14's
   * - ``make eco_release``: synthesis of the patched copy, cone comparison, ECO stages to GDS
     - 7.0 min
     - 1,222 cone cells added, 1,035 gates removed, 1,833 nets routed again, 0 router violations; final DEF
       sha256 a7c30ce054fe..., identical to r16's
   * - ``make eco_release``: whole sign-off under the release bars
     - 53.2 min
     - SIGNOFF PASS, 30 checks, ``frozen`` passing
   * - ``make eco_release``: own checks, bad cases and hand-off set
     - 9.3 min
     - every check passes, every bad case fails as it must
   * - total
     - 96.1 min (5,764 s)
     - both make calls exit 0

The verdict lines:

::

    PASS  frozen       7 of 7 items passed, 445 s
            note: placement: frozen.except allows 1035 changes
    PASS  slack        78 of 78 items passed, 1114 s
    PASS  ir           2 of 2 items passed, 2164 s
    PASS  drc          3 of 3 items passed, 2502 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
            note: 73338 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2506 s
            note: survivor 16 (all): build/ocm_eco1/src/rtl/clock_gate.sv:9: ...
            note: survivor 22 (all): build/ocm_eco1/src/rtl/ocm_regs.sv:136: ...
    PASS  rtl          7 of 7 items passed, 2661 s
            note: not a full proof: 360 of 52422 compare points rest on 20000 random cycles ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_subcarriers_per_kcycle=2000 bench_lane_occupancy_permille=1000 synth_cells=63372
             die_area_um2=65171 core_area_um2=63827 cell_area_um2=11986 wire_length_um=7.366e+05
             power_mw=96.712 period_ns=1 setup_slack_ns=0.038267 hold_slack_ns=0.004387
    SIGNOFF PASS ocm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's figures, from the frozen check against release 1.0's routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - r17
   * - cells added
     - at most 1,650
     - 1,280
   * - cells removed
     - at most 1,035
     - 1,035
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 4,500
     - 2,969

Own checks in the same run, on the ECO's final netlist and layout:

::

    base_def: build/ocm/final.def: OK                       (bad case: the ECO's DEF, FAILED)
    scan shift: 16321 flops, 1277 shift cycles             (all 16 chains shift; bad case: chain 5 fails)
    BIST on the netlist: clean run passes, the seeded fault in macro 2 word 200 is named (bad case fails)
    XCHECK PASS, 0 problems                                 (trst_n low; trst_n high and a cut reset fail)
    PASS SLVT share: 3,102 of 77,410 cells, 4.01%, bar 32%
    PASS final utilization: 55.42% of the core with taps and macros, bar 70%
    PASS clk insertion delay: latest register arrival 296.1 ps, bar 400 ps
    PASS clk register skew: 31.1 ps over 16237 registers, bar 40 ps
    PASS static IR shift at 1.25 times, limit 3.0 % of 0.70 V, 207 feed points
    VDD     75.42       5.6     0.81  PASS
    VSS     75.42       6.7     0.96  PASS
    FAIL static IR shift_one_bump at 1.25 times ...         (the bad case, as it must)
    eco_verify: Verdict: EQUIVALENT (exit 0)                (bad case, release 1.0's final netlist: NOT-EQUIVALENT)
    handoff check: passed
    handoff scan: 16 chains of 1020 to 1021 flops, 16321 scan flops, 1 lockup latches, every SI driven by the element before
    handoff replay sdc/func_ss.sdc: 71404 end points ..., 0 more lenient, 0 missing, 0 extra, 1380 stricter by up to 17.84 ps
    handoff ir full_load: VDD 13.17 mV, 1.88 % at 1.00 times (2.35 % at 1.25), 96.71 mW
    handoff ir shift: VDD 5.64 mV, 0.81 % at 1.25 times, 75.42 mW
    lef PASS: size 312.66 x 208.44 um, 1354 signal and 2 supply pins and 15 blockage shapes on 15 layers as in the reference
    lef FAIL: pin tdi differs                               (bad case: one pin moved by two tracks)

The patched testbench on release 1.0's RTL (own check ``eco_bench_on_base``) fails where the counters
clear on a write, and passes the three runs without counter checks:

::

    workload     BENCH FAIL counter 0074: reads add up to 210, expected 7
    orders       BENCH PASS
    codewords    BENCH FAIL counter 0020: reads add up to 8, expected 1
    frames       BENCH FAIL counter 0068: reads add up to 2937, expected 14
    reseq        BENCH FAIL counter 0074: reads add up to 1587, expected 31
    reseq_drops  BENCH FAIL 22 released + 16901 FIFO drops + 0 late drops is not 240 arrivals
    apb          BENCH FAIL APB read of 0000: 4f434d01, expected 4f434d02 (mask ffffffff)
    ldpc         BENCH FAIL RD_UNOWNED reads add up to 7362, 3728 unowned reads taken
    reset_core   BENCH FAIL APB read of 0000: 4f434d01, expected 4f434d02 (mask ffffffff)
    reset_split  BENCH FAIL APB read of 0000: 4f434d01, expected 4f434d02 (mask ffffffff)
    tap          BENCH PASS
    bist_fault   BENCH PASS

On release 1.0 a counter read twice keeps its count, so the sums of the reads exceed the events; on the
patched RTL all twelve runs pass (sign-off bench check). The mutation check of the patched copy has only
the two survivors of release 1.0 (16 and 22, argued equivalent in run record r09). Mutant 21, which the
first patched bench let through (run record r16), is caught.

Before and after
----------------

Slack in ps from the sign-off's own extraction, the same figures in every at-speed mode (func, capture,
bist). No end point fails in any mode or corner.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (release 1.0)
     - r17 (release 1.1)
   * - setup WNS, func, capture, bist at SS / TT / FF
     - +38.1 / +211.3 / +265.9
     - +38.3 / +211.1 / +264.9
   * - setup WNS, shift at SS
     - +328.3
     - +328.4
   * - hold WNS, every mode at FF / TT / SS
     - +5.3 / +13.3 / +21.5
     - +4.4 / +13.2 / +21.9
   * - hand-off timing on the hand-off SPEF, setup at SS / hold at FF
     - +30.2 / +5.0
     - +30.25 / +6.06
   * - static IR, full load at 1.0 times, VDD / VSS
     - 1.88% / 1.50%
     - 1.88% / 1.50%
   * - static IR, scan shift at 1.25 times, VDD / VSS
     - 0.81% / 0.96%
     - 0.81% / 0.96%
   * - power at full load
     - 96.70 mW
     - 96.71 mW
   * - final utilization
     - 55.38%
     - 55.42%
   * - SLVT share
     - 3.79%
     - 4.01%
   * - cells placed
     - 77,165
     - 77,410

The worst hold path is release 1.0's, from ``scan_in[12]`` to ``u_reseq.link[118][0]/SI``. Its cells are
unchanged, and the 0.9 ps it lost come from the clock arrivals on the extracted clock nets (the reference
register of its input delay at 156.3 ps, the capture flop at 186.5 ps). We did not trace which rewired wire
changed them. The SLVT count rose by 248 in the ECO's repair (2,854 before it, 3,102 after), all on the
new cones, since base cells keep their masters.

Not checked here: the drc check judged its default draw, and run r18 adds nine draws on the same GDS;
the equivalence of 360 of 52,422 compare points rests on random simulation.
