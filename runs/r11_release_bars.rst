Release bars on the signed-off layout
=====================================

Run r11 was the whole sign-off under ``--release`` on the routed layout of r08 and r10 (RTL frozen at
27673b8, final DEF byte for byte that of the clean rebuild at 3bbac91), with the outline goal of the
locked limits copied in (commit 99c3f47). It took 55 minutes and ended in SIGNOFF FAIL, on one figure
that came from an edit made while it ran:

::

    PASS  drc          3 of 3 items passed, 2416 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
    PASS  sdc          40 of 40 items passed, 3258 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail bench_lane_occupancy_permille: 500 (at least 990)
    FAIL  record       16 of 17 items passed, 0 s
            fail bench_lane_occupancy_permille: 500, recorded as 1000 (within 20)
    SIGNOFF FAIL ocm (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check passed the new outline goal (``die_area_um2`` 65,171, at most 65,200). Every other check
passed with the figures of r08: setup +38.1 ps, hold +5.3 ps, IR 1.88% VDD and 1.50% VSS, no DRC
marker in the judged classes, 96.7 mW.

Cause. The bench's lane count was being changed while the run built the bench. The run compiled a
draft that took the lanes from the closest two beats of a channel, and the ingress skid buffer takes
two beats back to back even with one lane, so the draft counted four lanes and printed 500 per mille
(``run.test=workload,lanes=2.log``: "49152 subcarriers in 24573 cycles, 4 demapper lanes"). The
committed bench (e5bd578) takes each channel's lanes from its peak rate over 64 cycles and prints
1,000. Nothing in the design or the layout was at fault. Run r12 (``--only bench,goals`` on e5bd578)
passed the bench, 17 of 17 items, with ``bench_lane_occupancy_permille=1000``; its goals check could
not judge the die area, which a partial run does not measure.

The committed bench prints, from ``make bench`` on the RTL as it stands (one lane a channel) and from
``make bench_lanes2`` on a copy with ``LANES`` = 2 (no layout):

::

    LANES = 1  workload: 49152 subcarriers in 24573 cycles, peak 33 and 33 beats in 64 cycles, 2 demapper lanes
               FIGURE subcarriers_per_kcycle 2000
               FIGURE lane_occupancy_permille 1000
    LANES = 2  workload: 49152 subcarriers in 12296 cycles, peak 64 and 64 beats in 64 cycles, 4 demapper lanes
               FIGURE subcarriers_per_kcycle 3997
               FIGURE lane_occupancy_permille 999

With the old ``+lanes=2`` the second build would have printed 1,998 per mille and passed the bar unnoticed.

What the release bars add. In this configuration they judged the same 34 checks as the whole run: no
pending row stands, no extra bench is listed and no fault is marked for release only, so a release
passes exactly when a whole run does. We keep the sign-off's files unchanged while it runs; the passing
release run is r14, from a clean clone of the release commit.

Timing by mode and corner
-------------------------

From r11's timing reports (the same figures as r08). Slack in ps, the worst over all register and port
end points of the mode; TNS is the sum of negative slacks, and no end point fails in any mode or corner.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, SS
     - setup TNS, SS
     - setup WNS, TT
     - setup WNS, FF
     - hold WNS, FF
     - hold TNS, FF
     - hold WNS, TT
     - hold WNS, SS
   * - func
     - +38.1
     - 0
     - +211.3
     - +265.9
     - +5.3
     - 0
     - +13.3
     - +21.5
   * - shift
     - +328.3
     - 0
     - +528.4
     - +624.1
     - +5.3
     - 0
     - +13.3
     - +21.5
   * - capture
     - +38.1
     - 0
     - +211.3
     - +265.9
     - +5.3
     - 0
     - +13.3
     - +21.5
   * - bist
     - +38.1
     - 0
     - +211.3
     - +265.9
     - +5.3
     - 0
     - +13.3
     - +21.5

Worst paths, and what sets them:

.. list-table::
   :header-rows: 1

   * - mode, check
     - start point
     - end point
     - set by
   * - func, capture, bist: setup at SS, +38.1
     - ``u_ch1.g_one_lane.u_lane.s1_gain[3]``
     - ``u_ch1.g_one_lane.u_lane.s2_q0[18]/D``
     - logic depth and clock skew. The lane's gain-product stage is 20 cells deep with six full adders
       (761 ps after clock to output). The launch flop is clocked at 316 ps behind the lane's clock gate 1
       and the capture flop at 267 ps behind clock gate 2, so 49 ps of skew work against the path,
       of which 15 ps come back as reconvergence pessimism.
   * - shift: setup at SS, +328.3
     - ``u_tap.mask_q[10]`` (``tck``)
     - ``u_bist.first_address[0]/D`` (``clk``)
     - the 1 ns bound on the static BIST mask crossing (``set_max_delay``), 648 ps of logic.
       The shift period of 4 ns leaves every register path far from its limit.
   * - every mode: hold at FF, +5.3
     - ``scan_in[12]``
     - ``u_reseq.link[118][0]/SI``
     - the port budget. The input's minimum delay of 0 counts from the mean ``clk`` arrival (157 ps), and the
       first flop of chain 12 is clocked 29 ps later, so two hold inverters (35 ps) carry the path.
   * - func, capture, bist: setup at TT, +211.3
     - ``desc_ready``
     - ``u_reseq.out_count[2]/D``
     - the 500 ps port budget
   * - func, capture, bist: setup at FF, +265.9
     - ``pt_in_valid``
     - ``u_pt.u_gate_stage.u_icg/ENA``
     - the 550 ps port budget into the pass-through's clock gate
   * - outputs: setup at SS, +137.4
     - ``u_ch0.u_ingress.skid_beat[52]``
     - ``scan_out[0]``
     - the project's half-period budget on the scan outputs outside shift
   * - outputs: hold at FF, +49.6
     - ``u_ldpc.rd_data[242]``
     - ``ldpc_rd_data[242]``
     - the port budget (minimum output delay 0)

The worst hold is the same path in all four modes, because the scan inputs keep a minimum input delay
of 0 in every mode (the specification's budget in shift, the project's own entry in the others). It is
the worst because hold repair stops at a margin of 12 ps on the global-route parasitics, and detailed
routing took up to 7 ps of that back. It rests neither on the SRAM clock lead nor on a clock crossing,
so a metal-only change near it must keep 5.3 ps: no more delay on the clock branch of
``clkbuf_leaf_122_clk`` and no less on the route from ``scan_in[12]``.

The two nearest holds that do rest on those:

* SRAM clock lead. The worst SRAM input hold is +27.2 ps at FF in func, shift and capture
  (``u_ch0.u_packer.buf_wr_data[88]`` to ``u_ldpc.u_buf0.u_ram/wd_in[88]``), and +44.9 ps in bist. The
  SRAM clock pins are clocked about 62 ps before the registers (own clock check, r07). A metal-only change
  must not delay an SRAM's clock pin by more than 27 ps against the registers that drive it.
* Clock crossing in shift. The only lockup latch, ``scan_lockup_15``, takes the last ``clk`` flop of
  chain 15 with +34.1 ps of hold at FF and passes to the first ``pclk`` flop with 2,182 ps. A change near
  the latch must keep 34 ps on its input.

What would move the worst setup path first is the clock tree. Its 49 ps of skew between the two gated
branches of one lane stage exceed the slack, and balancing them would give up to 34 ps after the
pessimism already returned. Placement has little to give, since the path's nets carry under 8 fF and its
delay is in the cells. A change of the lane's RTL, moving adders into the next stage, would be the last
step and needs a reason under the freeze.
