Two-lane derivative: placement to global route
==============================================

Three runs of ``make LEVEL=ocm_lanes2 global_route`` on the outline of run record "Two-lane derivative: first
synthesis and outline", with release 1.0's stage scripts and the level's settings: floorplan, power grid, scan
replacement, global placement, 16 chains stitched in placement order, detail placement, clock trees, timing repair
and global route with repair. The flow times every mode at SS and FF with scan flops, clock gates, 5% OCV and 30 ps of
setup uncertainty. Each run took about seven minutes on eight threads.

* A: the first netlist, stock timing-driven global placement.
* B: the same netlist, global placement also routability-driven (``place_routability_driven`` in
  ``flow/ocm_lanes2.tcl``).
* C: B's settings on the netlist of the frozen RTL, with the ``none`` fix of the ingress (commits d5f3994 and
  68b1adf).

Run A: one gcell a track short
------------------------------

Placed timing was good, but the first global route left one gcell over capacity and the stage stopped there, as it
must, before any repair on global routes:

::

    violation type: Horizontal congestion
        srcs: net:_017560_ net:_017569_ net:_017570_ ... (23 nets)
        comment: capacity:22 usage:23 congestion:1
        bbox = (66.1200, 116.8500) - (66.6900, 117.4200) on Layer -

The 23 nets are the read data of channel 0's tables 2 and 3 (``u_ch0.u_lookup.u_table2.u_ram/rd_out[32..59]`` and
table 3's) and the select gates they feed (AO221, AO332, AND5, OR5). The placer lined those gates up in a strip at
y = 116 to 118 um, just under the upper tier of tables, from x = 37 to 78 um. With two lanes the lookup reads both
profiles' tables in every beat that holds a boundary between the subcarriers, so each channel has twice release 1.0's
select logic between its tables and its lanes, and all of it sits in the 33 um channel between the tiers. The fix
is to let the placer see its own routing estimate: with ``-routability_driven`` it spreads cells where that estimate
overflows. Release 1.0 keeps its placement (the setting is 0 in the shared settings), and its final DEF did not
change.

Run C: placed timing and global route
-------------------------------------

Setup slack (ps), worst over each group of modes at SS, and hold at SS and FF:

.. list-table::
   :header-rows: 1

   * - stage
     - A
     - B
     - C
     - release 1.0 (r14's build)
   * - detail placement, ideal clocks: func, capture, bist
     - +43.1, +43.1, +50.4
     - +50.9
     - +38.2
     - +35.1, +35.1, +71.3
   * - detail placement, ideal clocks: shift
     - +270.7
     - +174.5
     - +205.1
     - +199.8
   * - after clock trees and repair: setup / hold SS
     - +32.2 / +17.1
     - +38.7 / +16.5
     - +10.9 / +28.3
     - +17.6 / +17.3
   * - global route with repair: setup at-speed / shift
     - stopped, 1 gcell over
     - +26.3 / +367.1
     - **+24.3 / +283.1**
     - +24.3 / +324.3
   * - global route: hold SS / FF
     - 
     - +32.4 / +12.0
     - **+38.0 / +12.0**
     - +41.4 / +12.0
   * - global route overflow
     - 1
     - 0
     - **0**
     - 0
   * - cells after global route
     - 
     - 83,273
     - 86,969
     - 77,165
   * - area with macros (um2), utilization
     - 
     - 36,225, 55.3%
     - 36,557, 55.8%
     - 35,350, 55.4%

No endpoint fails in any mode or corner of run C. The router's final report for C:

::

    Total          8735139       1342606           15.37%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (208.6, 151.6) (210.9, 153.9) um: 107% of what detailed routing can fill; 0.3% of the die is above 100%.

Worst paths
-----------

Worst setup endpoints of run C by unit, in the functional mode at SS on the global routes:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - rank
     - endpoint
   * - demapper lanes
     - +24.3
     - 1
     - ``u_ch0.g_two_lanes.g_lane[0].u_lane.s2_i0[11]`` (gain product)
   * - resequencer
     - +31.4
     - 7
     - ``u_reseq.arrival_lowest``
   * - frame delineator
     - +35.8
     - 10
     - ``u_delin.control_in_hit_q[6]``
   * - register file
     - +45.9
     - 37
     - ``u_regs.ack_rdata[4]``
   * - LDPC port
     - +50.0
     - 52
     - ``u_ldpc.offer_head_q[11]``
   * - bit-loading lookup
     - +54.3
     - 83
     - ``u_ch1.u_lookup.evt_loading_error[0]``
   * - ingress
     - +65.7
     - 149
     - ``u_ch0.u_ingress.count[3]``
   * - packer
     - +92.9
     - 281
     - ``u_ch1.u_packer.row[4]``

The plan expected the gain stage, now built four times, the lookup's second match and two-profile read, and the
packer's variable shift and split. The gain stage is the worst path, as in release 1.0, and again a skew path: it
launches from ``s1_gain[4]`` at 335.0 ps of clock latency and is captured at 268.1 ps, with 12.4 ps of
reconvergence pessimism back, so about 55 ps of skew between two gated branches stands against 24.3 ps of slack.
The lookup and the packer are not near the clock. All paths met with margin, so the derivative's RTL patch carries no
timing fix.

The ingress's ``none`` fix (see below) is in the match logic, whose worst endpoint, ``count[3]``, has 65.7 ps.

Placement of the lanes
----------------------

``runs/ocm_lanes2_detail_place.png`` is run C after detail placement, written by ``make LEVEL=ocm_lanes2
runs/ocm_lanes2_detail_place.png``. The macros stand as in release 1.0, and the logic fills the channel between
the tiers of tables and the area south of the codeword buffers, leaving the south-east quarter sparse, as in
release 1.0's placement.

Register centres of each channel's units in C's detail placement (um, from the die's lower-left corner):

.. list-table::
   :header-rows: 1

   * - channel
     - lookup
     - lane 0
     - lane 1
     - packer
   * - 0
     - 65, 135
     - 107, 106
     - 106, 127
     - 126, 181
   * - 1
     - 77, 84
     - 213, 103
     - 197, 110
     - 219, 169

Each channel's second lane lies between its lookup (west, in the table block) and its packer (north, beside the
codeword buffers), as the plan has it. No placement region holds it there: the placer puts it there from the
data flow.

Function on the derivative
--------------------------

``signoff run signoff/ocm_lanes2.toml --only lock,design,bench,coverage,mutants,goals`` on the frozen copy:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        17 of 17 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 231 s
            note: survivor 15 (all): .../rtl/clock_gate.sv:9: ... inverted at pin CLK of u_reseq.g_list[10].u_word_gate.u_icg
            note: survivor 22 (all): .../rtl/ocm_regs.sv:136: '(state == IDLE) & (req_seen != ack_toggle)' stuck at 1, in the logic of u_regs.new_request
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_subcarriers_per_kcycle=4000 bench_lane_occupancy_permille=1000 bench_ingress_stall_cycles=0

The first copy, without the ``none`` fix, gave 3,997, 999 and 16 stall cycles, and failed the stall goal. The 16
stalls were 8 a channel, each on the first beat of a symbol that followed a symbol without a start: that symbol's
``none`` descriptor stayed at the head of the FIFO until the next symbol's first beat found it stale, and the beat
waited a cycle while it was discarded. None was at a profile switch. In the derivative's patch a ``none`` entry leaves
with the first beat of its own symbol, which gives 4,000, 1,000 and 0, with every run of the bench passing in the
sign-off's simulator and in ours (``make LEVEL=ocm_lanes2 lanes2_bench``). A copy that holds each beat that opens a
codeword for one cycle (``make LEVEL=ocm_lanes2 lanes2_stall_case``) prints 30 stall cycles and still 3,995 and 998,
above both throughput goals.

Two mutants survive. They are release 1.0's two survivors, which run record r09 argues equivalent in zero-delay
simulation and ran in lockstep with the true RTL; the draw numbers them 15 and 22 here and 16 and 22 there:

* 22 loads the core's copy of the APB request every idle cycle instead of once per request. The front end holds the
  request from its toggle until the acknowledge, and the core reads its copy only during that access, so every load
  before use takes the same value.
* 15 inverts the clock at the word gate of resequencer list 10 (flow 5, channel 0), so that list's head word loads at
  the falling edge, half a cycle early, with the same data. Its readers at the next rising edge are masked in that
  cycle, since the list's ``nonempty`` or ``known`` flag is still 0. In silicon it would be a timing fault, which
  timing analysis covers.

We did not repeat r09's lockstep run on the two-lane copy.

RTL freeze
----------

With the bench passing at the two-lane rate with no stall cycle, mutants and coverage passing and placed timing met
in every mode, the derivative's RTL is frozen at commit d5f3994, the commit of ``eco/lanes2_rtl.patch``. Its die is
316.71 x 211.14 um, 66,870 um2 (run record "Two-lane derivative: first synthesis and outline"). A later change to the
derivative's RTL needs a reason from a report, a review or a failing test.

Not run here: detailed routing, extraction and the rest of the sign-off, which follow after the RTL freeze.
