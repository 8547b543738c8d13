Release 2.0 from a clean clone
==============================

Run r28 is the release of the two-lane derivative. The repository was cloned into an empty folder with an empty
HOME and no build folder, at commit 1188c22, and ``make ci`` was run in it. The derivative's layout then changed
once more (run r26, the scan enable tree), so the clone was fast-forwarded to the release commit 534a4c7, whose
changes after 1188c22 are the route stage's setting, the derivative's recorded figures in ``runs/signoff.csv`` and
documents, and ``make LEVEL=ocm_lanes2 release`` and then ``make LEVEL=ocm release`` were run in the same folder.
Beside the first, the clone rebuilt release 1.0's and release 1.1's layouts (``make LEVEL=ocm layout``, ``make
LEVEL=ocm_eco1 layout``) to show their final DEFs. The derivative's whole sign-off ran with ``SIGNOFF_JOBS=8``, since
four DRC draws of run r27 shared the machine.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make ci`` at 1188c22
     - 15.3 min (920 s)
     - "15 passed, 0 failed", with a layout and a sign-off run of ours sharing the machine
   * - ``make LEVEL=ocm_lanes2 release`` at 534a4c7: synthesis to GDS (all stages again, since the settings changed
       after CI's placement)
     - 7.3 min
     - final DEF sha256 d781c147f08b33b8ee1f34f4cccb94bfdbdd93ed5d3990f4b6de295c015ad006, the same as r26's
   * - whole sign-off under the release bars
     - 52.6 min (3,155 s)
     - SIGNOFF PASS, 29 checks, ``record`` passing against r26's figures
   * - own checks, bad cases, hand-off set and lockstep
     - 5 min
     - every check passes, every bad case fails as it must
   * - total of the release call
     - 64.9 min (3,893 s)
     - exit 0
   * - beside it: ``make LEVEL=ocm layout`` and ``make LEVEL=ocm_eco1 layout``
     - 11.5 min
     - release 1.0's and 1.1's final DEFs unchanged (below)

The verdict lines:

::

    PASS  slack        78 of 78 items passed, 1201 s
    PASS  ir           2 of 2 items passed, 1229 s
    PASS  drc          3 of 3 items passed, 1845 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_subcarriers_per_kcycle=4000 bench_lane_occupancy_permille=1000 bench_ingress_stall_cycles=0
             synth_cells=69906 die_area_um2=66870 core_area_um2=65509 cell_area_um2=13054 wire_length_um=7.8146e+05
             power_mw=97.785 period_ns=1 setup_slack_ns=0.04851 hold_slack_ns=0.009342 ...
    SIGNOFF PASS ocm_lanes2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks in the same call:

::

    scan shift: 17201 flops, 1332 shift cycles, simulation 15.0 s     (all 16 chains; bad case: chain 5 fails)
    XCHECK PASS, 0 problems
    PASS SLVT share: 3,205 of 85,654 cells, 3.74%, bar 32%
    PASS final utilization: 55.63% of the core with taps and macros, bar 70%
    PASS clk insertion delay: latest register arrival 314.9 ps, bar 400 ps
    PASS clk register skew: 33.7 ps over 17117 registers, bar 40 ps
    VDD     77.26       5.3     0.76  PASS     _108813_ (131.7600, 193.5900)
    VSS     77.26       6.1     0.87  PASS     u_ldpc.u_buf3.u_ram (298.4510, 167.9520)
    handoff abstract: ocm.lef, 316.71 x 211.14 um, 1356 pins
    handoff check: passed
    handoff scan: 16 chains of 1075 to 1076 flops, 17201 scan flops, 1 lockup latches, every SI driven by the element before
    word_gate_clock: 13 runs pass with no output difference, 610 active cycles
    new_request: 13 runs pass with no output difference, 19412 active cycles

Releases 1.0 and 1.1 from the same clone and commit:

::

    6fb15f69f87f9889fe28c1fd76c9c096aeb39b10d49382f809f6697dc58bcee2  build/ocm/final.def
    a7c30ce054fe3dc56f49b850020e22093380fdedf844f91588c0e87113db45f7  build/ocm_eco1/final.def

Release 2.0 against release 1.0
-------------------------------

Release 1.0's figures are those of its release run r14 (slack by mode and corner from r11, the same layout), release
2.0's those of r26 and r28, which judged the same final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 2.0
   * - demapper lanes, throughput of both channels
     - 1 a channel, 2,000 subcarriers per 1,000 cycles
     - 2 a channel, 4,000
   * - cells at synthesis, routed (taps, fill and macros aside)
     - 63,502, 77,165
     - 69,906, 85,654
   * - die, cell area, final utilization
     - 65,171 um2, 11,963 um2, 55.38%
     - 66,870 um2, 13,054 um2, 55.63%
   * - wire length
     - 729,250 um
     - 781,461 um
   * - power at full load, TT (estimate)
     - 96.7 mW
     - 97.8 mW
   * - setup at SS, TT, FF: func, capture, bist (ps)
     - +38.1, +211.3, +265.9
     - +48.5, +198.5, +261.8
   * - setup at SS, TT, FF: shift (ps)
     - +328.3, +528.4, +624.1
     - +415.8, +597.8, +690.2
   * - hold at SS, TT, FF, every mode (ps)
     - +21.5, +13.3, +5.3
     - +26.6, +18.1, +9.3
   * - static IR, full load at 1.0 times, VDD and VSS
     - 1.88%, 1.50%
     - 1.84%, 1.76%
   * - static IR, scan shift at 1.25 times, VDD and VSS
     - 0.81%, 0.96% at 75.3 mW
     - 0.76%, 0.87% at 77.3 mW
   * - scan chains
     - 16 of 1,020 or 1,021
     - 16 of 1,075 or 1,076
   * - ``clk`` insertion and register skew (own check)
     - 296 ps, 31.1 ps
     - 315 ps, 33.7 ps
   * - SLVT share
     - 3.79%
     - 3.74%
   * - layout, floorplan to GDS, eight threads
     - 19 min from the clock tree (r14)
     - 10 min from the floorplan (r26)
   * - whole sign-off
     - 58 min (r14)
     - 48 to 51 min with ``SIGNOFF_JOBS=8`` beside DRC draws (r26, r28)

The derivative's logic grows by about a tenth (6,400 cells at synthesis, 1,090 um2 of cells), and its die by 2.6%.
Power hardly moves at twice the rate because the SRAMs' fixed 42 mW and their views' clock power, 78.8 mW together,
make up most of it. The worst setup path moved from the lane's gain stage to the equalizer and LDPC port budgets.


Release 1.0's level at the release commit
-----------------------------------------

After the derivative's call, ``make LEVEL=ocm release`` ran in the same clone (its layout was already built there) and
took 27.1 minutes (1,626 s), with nothing else on the machine. Its whole sign-off under the release bars ended in
SIGNOFF PASS with the same figures as r14, and every own check, bad case and the hand-off set passed:

::

    figures: bench_subcarriers_per_kcycle=2000 bench_lane_occupancy_permille=1000 synth_cells=63502 die_area_um2=65171
             core_area_um2=63827 cell_area_um2=11963 wire_length_um=7.2925e+05 power_mw=96.699 period_ns=1
             setup_slack_ns=0.03812 hold_slack_ns=0.005332 ...
    SIGNOFF PASS ocm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan shift: 16321 flops, 1277 shift cycles, simulation 12.8 s
    XCHECK PASS, 0 problems
    PASS clk register skew: 31.1 ps over 16237 registers, bar 40 ps

What was not run
----------------

``make release`` over every level was not run as one call; the levels ran as separate calls in the same clone.
Release 1.1's level (``make LEVEL=ocm_eco1 release``) ran last. Its whole sign-off under the release bars ended in
``SIGNOFF PASS ocm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``frozen`` passing (7 of 7),
but its own checks were still running when this record was written, so their result at the release commit is not
recorded here. Its final DEF there is byte for byte r17's, whose own checks passed.
