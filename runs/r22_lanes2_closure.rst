Two-lane derivative: routing and closure
========================================

Five runs took the derivative from its global routes (run record "Two-lane derivative: placement to global route")
to a routed, extracted and signed-off layout at level ``ocm_lanes2``. Each layout run is ``make LEVEL=ocm_lanes2
layout`` from the floorplan, with release 1.0's stage scripts and the level's settings, on eight threads. No RTL
changed: every run is on the frozen RTL of commit d5f3994.

* r22 (commit 5f2c022): the first detailed route, and the sign-off's timing, electrical and layout checks on it.
* r23 (commit bda1806): the level holds its port buffers through repair.
* r24 (commits bda1806 to 5799c19): the whole sign-off with ``--record`` on r23's layout, then every own check.
* r25 (commit 1188c22): pins keep release 1.0's order across layers, which CI found broken; a new layout and a
  second whole sign-off, stopped after its first failures.
* r26 (commit 35cff41): the scan enable tree repaired before detailed routing; the release layout.

Run r22: pins off their tracks, then two bare ports
---------------------------------------------------

The first detailed route, on the floorplan of r20 C, stopped at once:

::

    [ERROR DRT-0073] No access point for PIN/pt_in_data[102]. 121 pins have none. 121 ports lie on no track of their layer.

The floorplan places each of the derivative's pins at the same fraction of its edge as in release 1.0's floorplan.
The die is 1.3% wider and taller, so the scaled positions fell between the tracks (``pt_in_data[102]`` on M7 at
x = 198.263 um, 0.6 of a track pitch off), and ``place_pin`` keeps a location as given. The floorplan now moves
each pin to the nearest track of its layer along its edge, and stops if two pins land on one track. The scaling is
at least 1.0, so two pins one pitch apart stay on separate tracks. Order, edge and layer are unchanged, and the CI
target check still holds the pin order against release 1.0's.

With that, the layout reached GDS in 12 minutes: 0 router violations, 0 antenna violations, 0 overflow, setup
+28.1 ps at SS and hold +12.0 ps at FF at global route. The sign-off's timing, electrical and layout groups on it
(``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna``,
38 minutes) passed all but one item:

::

    PASS  slack        78 of 78 items passed, 672 s
    FAIL  electrical   24 of 25 items passed, 667 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_penable, ldpc_cw_ready

The timing repair stage had put a buffer at each of the 594 ports, and its setup repair then took out 489 buffers
(``RSZ-0059 Removed 489 buffers``), the buffers of these two ports among them, which left the ports wired to an
AND3 and a flop's logic. Release 1.0's repair removes none of its port buffers, so release 1.0 had not shown it.

Run r23: port buffers held
--------------------------

A new setting, ``keep_port_buffers``, marks the port buffers dont-touch right after they are placed, so that
repair can only work around them. It is 0 in the shared settings, where release 1.0 runs the same commands as
before, and 1 in ``flow/ocm_lanes2.tcl``. Both ports keep their buffers (``port_buffer_0`` and ``port_buffer_213``
in the final netlist).

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r23
   * - setup at global route, func SS (ps, flow)
     - +28.1
     - +60.0
   * - setup at global route, capture and bist SS (ps, flow)
     - +28.1
     - +52.0
   * - hold at global route, FF (ps, flow)
     - +12.0
     - +12.0
   * - cells at global route (taps, fill and macros aside)
     - 86,059
     - 86,062
   * - SLVT at global route
     - 3.4%
     - 5.0%
   * - overflow, router violations, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - ports without a buffer (sign-off)
     - 2
     - 0

Releases 1.0 and 1.1 were then rebuilt with the changed shared scripts (floorplan, settings, timing repair), and
their final DEFs are unchanged:

::

    6fb15f69f87f9889fe28c1fd76c9c096aeb39b10d49382f809f6697dc58bcee2  build/ocm/final.def
    a7c30ce054fe3dc56f49b850020e22093380fdedf844f91588c0e87113db45f7  build/ocm_eco1/final.def

Run r24: whole sign-off and own checks
--------------------------------------

``make LEVEL=ocm_lanes2 signoff SIGNOFF_OPTIONS=--record`` on r23's layout (final DEF sha256 cff06d1d424f...)
took 40 minutes for the sign-off. Every check passed except crossings:

::

    FAIL  crossings    12 of 16 items passed, 256 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb.req_wdata[28] (pclk) to scan_out[15] (clk).
            fail other/u_apb.response_data: u_apb.response_data, scan_out: matches no crossing that an earlier entry has not taken
    PASS  slack        78 of 78 items passed, 928 s
    PASS  power        5 of 5 items passed, 1260 s
    PASS  ir           2 of 2 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 1586 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
            note: 78909 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=66870 core_area_um2=65509 cell_area_um2=13135 wire_length_um=7.7698e+05
             power_mw=97.894 period_ns=1 setup_slack_ns=0.0645 hold_slack_ns=0.009063 ...

The pclk segment closes chain 15 and drives ``scan_out[15]``. In release 1.0's stitch order its last flop is
``u_apb.response_data[...]``, and the configuration listed that crossing. The derivative's placement put
``u_apb.req_wdata[28]`` last. The entry in ``signoff/ocm_lanes2.toml`` now names ``u_apb.req_wdata`` with the same
reason (the tester reads ``scan_out`` in shift only, where ``clk`` and ``pclk`` are one clock), and crossings alone
then passed (``--only crossings``, 2.7 minutes). The run wrote the derivative's 16 figures to ``runs/signoff.csv``.

Three own checks failed on the derivative before they passed, each on a gap in the check, not in the layout:

* ``scan_shift`` expected chain 1 to come out plain and saw it inverted. Repair had put a clock inverter
  (``rebuffer7197``, CKINVDCx20) on that chain's path to ``scan_out[1]``, and the check's model counted only cells
  named INV, BUF and HB. The chain report already counted clock inverters. The check now does too, and all 16 chains
  shift with the polarity it predicts. The bad case (chain 5 cut) still fails.
* ``handoff_scan_bad`` looked for the break at position 510, the middle of release 1.0's chains; the derivative's
  chain 5 breaks at 537. The pattern now takes any position.
* The full-load IR report could not find the sign-off's hash of the layout, because the configuration names the DEF
  through a variable (``$layout``, which CI sets to the placed DEF). The report now resolves ``[vars]``.

The own checks, with their bad cases, and the lockstep of the two surviving mutants (below):

::

    scan shift: 17201 flops, 1332 shift cycles, simulation 26.9 s         (bad case: chain 5 pattern never seen)
    clean   0000000000000     0       0     1.7  ok
    seeded  0000000000100     2     200     2.1  ok                     (bad case: named macro 2, not 3)
    XCHECK PASS, 0 problems                                             (bad case: outputs x after reset)
    PASS SLVT share: 4,275 of 86,062 cells, 4.97%, bar 32%
    PASS final utilization: 55.75% of the core with taps and macros, bar 70%
    PASS clk insertion delay: latest register arrival 321.0 ps, bar 400 ps
    PASS clk register skew: 31.9 ps over 17117 registers, bar 40 ps
    PASS pclk register skew: 4.6 ps over 90 registers, bar 40 ps
    PASS tck register skew: 1.4 ps over 64 registers, bar 40 ps
    VDD     78.04       5.8     0.83  PASS     u_ldpc.u_buf1.u_ram_clock_buffer (178.4160, 123.3900)
    VSS     78.04       6.1     0.87  PASS     u_ldpc.u_buf3.u_ram (298.4510, 167.9520)
    PASS static IR shift at 1.25 times, limit 3.0 % of 0.70 V, 215 feed points
    handoff check: passed
    handoff scan: 16 chains of 1075 to 1076 flops, 17201 scan flops, 1 lockup latches, every SI driven by the element before
    word_gate_clock: 13 runs pass with no output difference, 610 active cycles     (lockstep of mutant 15)
    new_request: 13 runs pass with no output difference, 19412 active cycles       (lockstep of mutant 22)

Run r25: pin order across layers
--------------------------------

The first ``make ci`` of the release candidate, on a clean clone of 5799c19, failed the derivative's target check:

::

    FAIL pin order: right: apb_paddr[0] and apb_paddr[1] swapped; bottom: pt_in_data[243] and pt_in_data[144] swapped;
    left: eq1_i1[8] and eq1_i0[3] swapped; top: ldpc_pl_data[16] and ldpc_pl_data[32] swapped

Release 1.0's pin placer puts pins of two layers a few nanometres apart (``apb_paddr[0]`` on M4 at y = 2.028 um,
``apb_paddr[1]`` on M6 at 2.064 um). Snapped each to its own layer's nearest track, such pairs swapped. We had not
run the target check on the routed layouts of r22 to r24, only the sign-off. The floorplan now places the pins of
each edge in the reference's order, each on the nearest track of its layer that lies after every pin before it, and
the target check passes with the order of all 1,354 pins. Its bad cases still fail (a turned macro, two exchanged
pins). The new layout routed with 0 router violations and +36.3 ps at global route.

The whole sign-off of this layout (``SIGNOFF_JOBS=8``, beside four DRC draws) was stopped after two checks had
failed. Crossings failed again because the stitch now put ``u_apb.response_data[25]`` last in the pclk segment, so
the entry is now written for any register of the APB front end (``u_apb.*``) into ``scan_out`` and passes alone (16
of 16). Electrical failed on slew:

::

    FAIL  electrical   21 of 25 items passed, 1426 s
            fail slew/func/SS: 51 pins over; worst rebuffer989/A 0.4534 ns (at most 0.32), rebuffer988/A 0.4533 ns (at most 0.32)
    PASS  slack        78 of 78 items passed, 1440 s

All 51 pins are on the scan enable tree: SE pins of scan flops and the buffers that setup repair had built there,
behind ``rebuffer5179``, an INVx1 driving ten buffers on 21 fF of wire. ``scan_en`` is a constant in every mode of the
flow's constraints, so the flow's timer propagates no slew through the tree and repair never sees the weak driver.
At global route the timer read 30 ps at ``rebuffer989/A``; with the constant taken off it read 345 ps, as sign-off
does. r24's tree happened to have no weak driver there.

Run r26: scan enable tree repaired before routing
-------------------------------------------------

With ``repair_scan_enable_tree`` set, the route stage takes the constant off ``scan_en`` in its single-mode session,
repairs design rules on the global routes with the routed slew margin, legalizes, updates the global routes, and
puts the constant back before detailed routing. The setting is 0 in the shared settings, so release 1.0's route
stage runs the same commands as before.

The route stage reported ``RSZ-0034 Found 112 slew violations``, resized 90 cells and inserted 75 buffers in 71 nets,
and detailed routing then left 0 violations (final DEF sha256 d781c147f08b...). ``make LEVEL=ocm_lanes2 signoff
SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=8`` on it (48 minutes beside four DRC draws):

::

    PASS  crossings    16 of 16 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        78 of 78 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
    SIGNOFF PASS ocm_lanes2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed with its bad case failing. The run's 16 figures replaced r24's in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (pins off order)
     - r26 (release layout)
   * - setup, worst at SS (ps)
     - +64.5, ``ldpc_cw_ready`` port path
     - +48.5, ``eq1_ncp_start[2]`` to ``u_ch1.u_ingress.queue[5][2]``
   * - hold, worst at FF (ps)
     - +9.1
     - +9.3
   * - slew items over the limit
     - 0 (the tree happened to be strong enough)
     - 0 (51 in r25)
   * - placed cells
     - 86,062
     - 85,654
   * - cell area (um2), final utilization
     - 13,135, 55.75%
     - 13,054, 55.63%
   * - wire length (um)
     - 776,985
     - 781,461
   * - power at full load, TT (mW, estimate)
     - 97.9
     - 97.8
   * - static IR at 1.0 times, VDD and VSS
     - 1.76%, 1.66%
     - 1.84%, 1.76%
   * - ``clk`` register skew (sign-off figure, ps)
     - 28.6
     - 30.7


Surviving mutants in lockstep
-----------------------------

The mutation check leaves two survivors on the derivative, release 1.0's equivalent pair (run record r09 numbers them
16 and 22, this draw 15 and 22). r09's lockstep run was repeated on the derivative's copy as a make target,
``make lanes2_lockstep`` (87 s). Each mutant is applied to a second copy of the patched RTL, both copies run side by
side under the unchanged bench, which sees the true copy's outputs, and every output of the two is compared at both
edges of ``clk``, ``pclk`` and ``tck``. The runs are the twelve of the bench and a stress case that the model writes:
4,000 frames on flow 5, of which 1,252 arrive ahead of a lower number. The stress case sends a frame every eight
cycles. At one every four the true RTL filled the 16-entry input FIFO and dropped a frame, as the interface
specifies (``FIFO_DROP``), which the model, having no FIFO limit, did not expect.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs passing
     - outputs differing
     - cycles with the mutated registers differing
   * - 15, list 10's word gate on the inverted clock
     - 13 of 13
     - 0
     - 610 (606 in the stress case)
   * - 22, the request term of ``new_request`` stuck at 1
     - 13 of 13
     - 0
     - 19,412

A mutant that the check kills (the same term stuck at 0) fails 11 of the 13 runs at its first APB read
(``make lanes2_lockstep_bad``). The lockstep shows equal outputs over these stimuli only and is no proof. The
simulation has no delays and two states, so mutant 15's load at the falling edge is left to timing analysis, and
``scan_en`` stays low throughout.

Worst paths after extraction
----------------------------

Read with the sign-off's SS parasitics of r24 in a timing session of our own (func mode, ``report_checks``):

.. list-table::
   :header-rows: 1

   * - path class
     - worst setup at SS (ps)
     - set by
   * - ``ldpc_cw_ready`` to ``u_ldpc.offer_head_q[15]``
     - +64.5
     - the 450 ps input budget, through the port buffer that r23 keeps
   * - lane gain stage, ``u_ch0...g_lane[0].u_lane.s3_i2[20]`` to ``s4_i4[17]``
     - +88.0
     - 53.6 ps of skew between the lane's gated clock branches (launch 338.6 ps, capture 285.0 ps), of which
       31.9 ps come back as reconvergence pessimism
   * - channel 0 lookup to lanes (``u_lookup.out_payload[72]`` to ``g_lane[0].u_lane.s1_q[9]``)
     - +226.5
     - logic
   * - channel 1 lookup to lanes (``u_lookup.out_payload[49]`` to ``g_lane[0].u_lane.s1_i[1]``)
     - +203.4
     - logic and the 120 to 136 um to channel 1's lanes

The lane's gain stage was the worst class at global route in r20 C. After extraction it is 23.5 ps behind the LDPC
port, so the clock tree was left as it is. Channel 1's lookup-to-lane paths keep 203 ps, so its lanes stay where
the placer put them, and the floorplan settings did not change for them.

What was not run here: the sign-off's DRC judged its default draw of 141 windows only (further draws are in run
record "Two-lane derivative: DRC over several draws"). The SRAM views are typical only, so power, IR and the SRAM
paths are estimates.
