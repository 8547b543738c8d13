Integration notes for ocm
=========================

``ocm`` is a flat hard block of 312.66 x 208.44 um (die of the final layout, commit 3bbac91) with pins on all four edges:
equalizers west, LDPC decoder and the SC-QAM bus's exit north, the SC-QAM bus's entry south, descriptors, APB, TAP and
scan east. Ports and registers are in "Interface of ocm". These notes give what the chip has to provide and what it gets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - test
   * - ``clk``
     - 1.0 GHz
     - 250 MHz in scan shift, in phase with ``pclk``; 1.0 GHz in capture and BIST
   * - ``pclk``
     - 250 MHz, asynchronous to ``clk``
     - 250 MHz
   * - ``tck``
     - stopped, or up to 50 MHz
     - up to 50 MHz

In shift the tester drives ``clk`` and ``pclk`` from one source at 250 MHz, in phase at the block's pins.
The shift SDC gives both clocks the same waveform and times them together, so a skew between the two pins moves every
timed path that starts on one tree and ends on the other. There are two such paths in shift. Chain 15 passes from the
``clk`` tree to the ``pclk`` tree through the block's only lockup latch, and its last flop, on ``pclk``, drives
``scan_out[15]``, whose budget counts from ``clk``. No chain passes from ``pclk`` to ``clk``. The functional crossings
capture nothing in shift, because scan enable selects the scan input, so their hold check is cut and their setup is a
bound of one period that ignores clock latency.

With *s* the delay of ``pclk`` after ``clk`` at the pins, the worst slacks of these paths in the sign-off's shift timing
of the final layout (commit 3bbac91) are:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - slack, in phase
     - slack with skew *s*
   * - lockup latch to the first ``pclk`` flop of chain 15
     - hold at FF
     - 2,182 ps
     - 2,182 ps - *s*
   * - lockup latch to the first ``pclk`` flop of chain 15
     - setup at SS
     - 1,444 ps
     - 1,444 ps + *s*
   * - last flop of chain 15 to ``scan_out[15]``
     - output hold at FF
     - 59 ps
     - 59 ps + *s*
   * - last flop of chain 15 to ``scan_out[15]``
     - output setup at SS
     - 1,818 ps
     - 1,818 ps - *s*

So ``pclk`` may reach the pins up to 1.8 ns after ``clk`` and up to 59 ps before it. The early side is limited by the
hold of ``scan_out[15]`` against the minimum output delay of 0. The lockup crossing alone takes ``pclk`` 2.18 ns late
or 1.44 ns early, because the latch is transparent while ``clk`` is low and passes the data half a shift period ahead
of the ``pclk`` edge that captures it. A tester that strobes ``scan_out[15]`` with ``pclk`` is held only to the lockup
figures.

Resets and sequencing
---------------------

At power-up:

1. ``trst_n`` must be low from power-up. It puts the TAP in Test-Logic-Reset without ``tck`` and so clears test mode and
   BIST enable. Left unknown, test mode would bypass the reset synchronizers, and BIST enable would take the SRAMs away
   from traffic. In mission mode ``trst_n`` can stay low with ``tck`` stopped.
2. ``rst_n`` and ``presetn`` must be low together for at least four ``pclk`` cycles, with ``clk`` and ``pclk`` running
   and ``trst_n`` already asserted. Two cycles leave the APB request toggle unknown when the core leaves reset.
3. ``rst_n`` is released in step with ``clk`` and ``presetn`` in step with ``pclk``, in either order. The block
   resynchronizes both.
4. APB accesses start four or more ``pclk`` cycles after ``rst_n`` rises. An earlier one may end with ``apb_pslverr``
   and no effect. A bring-up writes the tables of disabled profiles, enables the profiles (``PROFILE_ENABLE``),
   writes the flow table (``FLOW``) and enables the channels (``CTRL``).

Software should read ``ID`` at bring-up. From release 1.1 (``ID`` 0x4F434D02) the event counters are cleared by a read,
and a write to them is ignored. Release 1.0 (0x4F434D01) clears them on a write and loses the events between the read
and the clearing write ("Interface of ocm", "Release 1.0").

After power-up each reset can be used alone:

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what the chip must do
     - first accesses after the release
   * - ``rst_n``
     - The whole ``clk`` domain, with configuration, counters, buffer ownership and the BIST status.
       The ready and valid outputs fall with ``rst_n``.
     - Run ``clk`` during the reset, because the registers reset synchronously behind the synchronizer.
       The decoder drops its ownership of every half.
     - Ready and valid outputs stay low for at least two ``clk`` cycles. APB accesses started four or more ``pclk``
       cycles after the release are performed, and the bring-up is repeated.
   * - ``presetn``
     - The APB front end only. Core configuration, counters and tables are kept.
     - Run ``pclk`` during the reset.
     - ``apb_pready`` is low for two ``pclk`` cycles after the release. An access started then waits and is performed.
   * - ``trst_n``
     - The TAP state, instruction, test mode, BIST enable and mask, without ``tck``. Not the BIST status.
     - Nothing more.
     - A data register scan from Run-Test/Idle reads IDCODE. Traffic is not disturbed, and a BIST run in progress stops.

Test modes through the TAP
--------------------------

The TAP is IEEE 1149.1 with a 4-bit instruction register and no boundary register. Its instructions, registers and
BIST macro numbers are in "Interface of ocm", "TAP and test". IDCODE is 0x10C3D001. Its manufacturer field reads 0x000
and is fixed in the netlist, so a chip that needs its own JEDEC code must give it from the chip's TAP.

``tdo`` departs from the standard in two ways. It changes on the rising edge of ``tck`` instead of the falling edge,
and it is driven low outside Shift-IR and Shift-DR instead of being tri-stated. The rising-edge launch gives the path
out of the block a whole ``tck`` period, because launched on the falling edge it would have half a period and fail the
10 ns output budget (specification, "TAP"). The chip samples ``tdo`` on the rising edge, as under the standard, and
gets the same bits. That edge also changes ``tdo``, so the chip's capture must meet hold against it. ``tdo`` changes
no sooner than 122 ps after ``tck`` reaches the TAP's registers (output hold slack at FF in the sign-off's func timing
of the final layout, against a minimum output delay of 0), and this must cover the hold time of the capturing register
and the ``tck`` skew between it and the block. A chip that joins ``tdo`` with other test outputs must select it with
a multiplexer, because it is never released.

Scan:

1. Pulse ``trst_n`` or go through Test-Logic-Reset.
2. Shift instruction 0010 (SCAN) and pass Update-IR. Test mode is on, and the reset synchronizers are bypassed,
   so ``rst_n`` and ``presetn`` act directly.
3. Park the TAP in Run-Test/Idle and stop ``tck``. Test mode stays on while SCAN is the current instruction.
4. Shift with ``scan_en`` high at 250 MHz on ``clk`` and ``pclk``, capture with ``scan_en`` low and at-speed ``clk`` pulses.
   There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, of 1,020 flops each and 1,021 on chain 0,
   so a load takes 1,021 shift cycles (4.1 us at 250 MHz). The chain order comes with the netlist.
5. Leave by loading another instruction or pulsing ``trst_n``.

Memory BIST:

1. Release ``rst_n`` and run ``clk`` at 1.0 GHz. Traffic must be idle.
2. Shift instruction 0011 (BIST_CTRL) and write 14 bits with enable (bit 13) clear and the macro mask, then the same
   mask with enable set. The rising ``tck`` edge that leaves the second Update-DR starts the run. An Update-DR that
   finds enable already set starts nothing.
3. Shift instruction 0100 (BIST_STATUS) and read 27 bits until done (bit 25) is set. Done is set 2,568 or 2,569 ``clk``
   cycles after that ``tck`` edge on releases 1.0 to 2.0, and 2,569 or 2,570 on release 2.1 (2.57 us at 1.0 GHz). It is
   seen at ``tck`` two ``tck`` cycles later.
4. Read the per-macro fail bits, the lowest-numbered failing macro and its first failing address. The macro table in
   "Interface of ocm", "Memory BIST" gives each macro's instance and place on the die.
5. Write BIST_CTRL with enable clear to return the SRAMs to traffic.

A run leaves every word of the tested macros at zero, and entries held in the reorder RAM or the codeword buffers are
lost. We reset the core after BIST and write the tables again before traffic.

Test figures
------------

Counted on the final netlist and chain file of the final layout (commit 3bbac91, the layout of r08 and r10), except the BIST run time, which was
measured on the RTL in the testbench.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flops
     - 16,321, every ``clk`` and ``pclk`` flip-flop except the reset synchronizers
   * - flops off the chains
     - 70: the 64 on ``tck`` (TAP) and the 6 of the three reset synchronizers (``u_rst_core``, ``u_rst_apb``,
       ``u_apb.u_core_reset_sync``)
   * - chains
     - 16, chain 0 of 1,021 flops and chains 1 to 15 of 1,020 (0.10% apart)
   * - clock trees on the chains
     - chains 0 to 14 on ``clk`` only; chain 15 has 934 ``clk`` flops, the lockup latch and 86 ``pclk`` flops
   * - lockup latches
     - 1, ``scan_lockup_15`` (inserted as DLLx1, sized up to DLLx2 by timing repair, on the gated ``clk`` of the flop before it)
   * - inversion from ``scan_in`` to ``scan_out``
     - chain 0 inverts, chains 1 to 15 do not
   * - clock gates
     - 196 ICGx1, each with its test enable on ``scan_en``
   * - registers behind a clock gate
     - 12,083 of 16,391 flip-flops (73.7%)
   * - BIST run
     - 2,566 ``clk`` cycles with running set, done 2,568 or 2,569 cycles after the rising ``tck`` edge that leaves the
       Update-DR (2,569 or 2,570 on release 2.1)

The counts are those of the chain report that ``make handoff`` writes (``scan/chains.rpt``), which follows each chain
link by link through the scan-in pins of the netlist and fails where an element is not driven by the one before it.
A register is behind a clock gate when its clock pin, traced back through the clock-tree buffers, reaches an ICGx1
output rather than a clock port. The chain file of the scan stitch lists chain, position, instance and clock for each
flop and the lockup latch. Every scan flop shifts through its inverting QN output, and the report gives the inversions
at each position.

The BIST time was read in the testbench's tap and bist_fault runs on the RTL, with a probe of the TAP's enable and the
controller's running and done flags added to a scratch copy of the testbench (the committed testbench reads only the
ports). It was the same in all 15 runs, over 14 masks including none. It matches March C- on 256 words:
10 operations an address give 2,560 cycles, the controller waits six more for the last compare, and the
synchronizer and edge detector take two cycles before running is set.

Pass-through
------------

``pt_out_*`` follows ``pt_in_*`` exactly two ``clk`` cycles later. The latency is fixed because the MAC's bonding window
assumes it. The pass-through has no reset and no handshake, and a core reset does not disturb it.
Its outputs are unknown until ``clk`` has run two cycles after power-up, and ``pt_out_data`` is unknown until the first
valid input has passed. Its flops are on the scan chains, so the MAC must ignore ``pt_out_*`` in the test modes.

LDPC decoder
------------

The decoder must:

* return the payload of one channel's codewords of one profile in the order they were offered, tagged with the codeword's
  channel and profile, the valid bytes of the last word and ``failed``;
* not depend on ``ldpc_pl_ready``, which is low only in reset, and not send payload while the core is in reset;
* release a half only in or after the cycle of its last accepted read of it, since later reads return an error;
* drop its ownership of all halves when the core is reset, because the reset frees them.

A decoder that takes no offers stalls the channels, and the equalizers see ``eqC_ready`` low.

Equalizer
---------

Points must lie on the grid of the specification's constellations (odd multiples of Δ, Δ = 2\ :sup:`11-mI`).
The NCP side sends a ``none`` descriptor for a symbol without a codeword start.
Beats after a symbol's last start wait for the next symbol's first descriptors, so the NCP side must deliver a symbol's list
without waiting for the previous symbol's beats to be accepted.

Power and bumps
---------------

The power mesh is on M8 and M9, and narrow M7 straps join it to the rails. The grid and every IR figure of the block
assume a bump array at 50 um pitch centred on the die, with VDD and VSS on alternate sites. On the die of
312.66 x 208.44 um that is 7 columns by 5 rows. Bump centres lie at x = 6.33 + 50\ *i* (*i* = 0 to 6) and
y = 4.22 + 50\ *j* (*j* = 0 to 4) um from the block's lower-left corner, with VDD where *i* + *j* is even:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x = 6.33
     - x = 56.33
     - x = 106.33
     - x = 156.33
     - x = 206.33
     - x = 256.33
     - x = 306.33
   * - 204.22
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 154.22
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 104.22
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 54.22
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 4.22
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

That makes 18 VDD and 17 VSS bumps. The outer sites lie 6.33 um from the west and east edges and 4.22 um from the
south and north edges, so their pads reach past the die. Each bump is taken as a 20 um pad that feeds the M9 straps of
its own net under it, at the pad's centre line and at its two edges. The power grid stage writes these feed points,
104 for VDD and 103 for VSS, and both IR checks use them, the sign-off's through its copy in
``signoff/power_sources.toml``. The IR figures of releases 1.0 to 2.0 hold only for that source model. If the chip's
bumps sit otherwise over the block, the IR check must be run again with the chip's sources. Release 2.1's checks run
at four alignments of the array (section "Release 2.1, spare cells and a metal revision").

The block takes 3% of 0.70 V (21 mV) of static drop per rail at 1.25 times the higher of full load and scan shift.
Static drop is linear in current, so the sign-off checks full load at 1.0 times against 2.4%.

.. list-table::
   :header-rows: 1

   * - load
     - limit
     - VDD
     - VSS
     - run
   * - full load, 1.0 times
     - 2.4%
     - 13.2 mV, 1.88%
     - 10.5 mV, 1.50%
     - r07, r08 (estimate: SRAM views typical only)
   * - scan shift, 1.25 times
     - 3%
     - 5.6 mV, 0.81%
     - 6.7 mV, 0.96%
     - r07

The drop in the package and above the bumps adds to the block's share and must be budgeted at chip level.

Hand-off views
--------------

``make handoff`` writes the hand-off set of the routed block into ``build/ocm/handoff/``, from the final database of
the same build and from the outputs of the sign-off's whole run and the own shift IR check, which ``make signoff``
runs first. The set of release 1.0 was written by ``make release`` in run r14, at commit 38d5654. The set of
release 1.1 is written into ``build/ocm_eco1/handoff/`` by ``make eco_release``, from the ECO's database, and was
written in run r17 at commit 9064423. The set of release 2.0 is written into ``build/ocm_lanes2/handoff/`` by
``make LEVEL=ocm_lanes2 release``, from the derivative's database, and was written in run r28 at commit 534a4c7;
its abstract is 316.71 x 211.14 um with the same 1,354 signal pins. Its abstract is release 1.0's in size, pins and blockages, which the ECO's own
check ``handoff_lef_base`` compares. The hand-off step then reads the set back: the abstract and both timing models into an empty session against the ports
of the netlist, each SDC file beside the netlist and one corner's libraries alone, and the chain report against the
netlist's scan connections. Each check has a bad case that it must refuse.

.. list-table::
   :header-rows: 1

   * - item
     - file
   * - routed database
     - ``ocm.odb`` and ``ocm.def``
   * - GDS
     - ``ocm.gds``, merged layout; the fakeram macros are empty cells, taken by their LEF
   * - abstract
     - ``ocm.lef``, 312.66 x 208.44 um, 1,354 signal pins at the die edge on M4 to M7, VDD and VSS on the M9 straps
   * - timing models
     - ``ocm_ss.lib`` and ``ocm_ff.lib``, func mode at SS and FF, on the extracted parasitics
   * - netlist
     - ``ocm.v`` (and ``ocm_pg.v`` with supplies), the routed scan netlist
   * - SPEF
     - ``ocm.spef``, extracted parasitics, one set for both corners
   * - timing reports
     - ``timing/MODE_CORNER.rpt`` for func, shift, capture and bist at SS and FF: worst slack, total negative slack
       and failing end points per path group for setup and hold, and the three worst paths of each group with their
       clock paths; ``timing/summary.rpt`` with the worst slack of each
   * - SDC
     - ``sdc/MODE_CORNER.sdc``, one file per mode and corner, written by the timing tool from the final database
   * - IR reports
     - ``ir/full_load.rpt`` (the sign-off's full-load run at 1.0 times) and ``ir/shift.rpt`` (the own scan shift
       check at 1.25 times): worst drop per rail and where, the power and the activity behind it; a drop map of each
       rail, ``ir/CASE_RAIL.png``
   * - scan chains
     - ``scan/chains.rpt`` and ``scan/chain_order.csv``: for each chain its ports, length, the clock of each segment,
       the lockup latch, the inversions at each position, and the scan enable and test-mode settings that shifting
       needs; ``scan_chains.txt``, the chain order written by the scan stitch
   * - TAP and BIST register map
     - "Interface of ocm", "TAP and test"

The block leaves no room for the chip's wires, so the abstract blocks each layer whole rather than tracing our shapes.
The hand-off step writes it with every occupied layer bloated to the die. In the abstract of the final layout
that is one rectangle of the whole die on each routing layer, M1 to M9, and on each of the six threshold-voltage
implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP). The supply pins are the 39 VDD and 40 VSS straps on M9,
1.6 um wide and running the height of the core, which carry the bump feed points. The chip's router reaches the signal pins
through the blockage.

Each timing model comes from a session that holds only that corner's libraries, because with both loaded the fast model
gets the slow clock-to-output. The models carry no driving cell on the inputs, so the chip's own drivers are timed in
their place. They leave out the exceptions that name an end point, which here are the bounds on ``rst_n``, so its
setup arcs can be tighter than in the block's own timing.

The SDC files need no file of ours. Each port delay is a plain number from the clock edge at the port: the budget plus
that corner's clock arrival at the block's registers, which is why there is one file per corner. The timing tool
writes the budgets against a reference register, so the hand-off step turns them into numbers, and it adds a copy of
each bound that ignores clock latency (the resets and the ``pclk`` to ``scan_out[15]`` crossing) at each output port,
shortened by that arrival, because a plain output delay would otherwise loosen it. The writer drops comments, so the
reasons for the exceptions stand in the block's own constraints (``constraints/``). Output paths time up to 24 ps
stricter than in the block's sign-off (hand-off replay in run r14), because a plain output delay loses the pessimism credit of the reference
register. The read-back check holds every port delay, exception, case value, clock, load and driving cell to those
of the mode's own constraints, and a replay on the final layout finds no end point timed more leniently.

Release 2.0, the two-lane derivative
------------------------------------

Release 2.0 is release 1.1 with two demapper lanes per channel, laid out anew at level ``ocm_lanes2`` on its own
outline. Ports, register map, constraints and the bump pitch are release 1.1's. What the chip sees change:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - ``ID``
     - 0x4F434D02
     - 0x4F434D12 (bits 7:4 give the lanes per channel less one)
   * - equalizer burst rate
     - a beat of two subcarriers every two cycles at most
     - a beat every cycle; 4,000 subcarriers per 1,000 cycles for both channels in the workload
   * - ``eqC_ready`` at a symbol without a codeword start
     - the next symbol's first beat can wait a cycle while the stale ``none`` entry is discarded
     - no wait: the ``none`` entry leaves with its own symbol's first beat (0 ingress stall cycles in the workload)
   * - die
     - 312.66 x 208.44 um, 65,171 um2
     - 316.71 x 211.14 um, 66,870 um2
   * - pins
     - edges, layers and order of the abstract
     - the same edges, layers, order and depth; each pin at the same fraction of its edge's length, moved to the
       nearest track of its layer that keeps the order. Read the positions from the new abstract
   * - bump sites (7 x 5 at 50 um, from the lower-left corner)
     - x = 6.33 + 50\ *i*, y = 4.22 + 50\ *j* um
     - x = 8.36 + 50\ *i*, y = 5.57 + 50\ *j* um; 105 VDD and 110 VSS feed points
   * - power at full load, typical corner (estimate)
     - 96.7 mW, at the one-lane rate
     - 97.8 mW, at the two-lane rate (release run r28)
   * - static IR, full load at 1.0 times (limit 2.4%)
     - VDD 1.88%, VSS 1.50%
     - VDD 1.84%, VSS 1.76%
   * - static IR, scan shift at 1.25 times (limit 3%)
     - VDD 0.81%, VSS 0.96% at 75.4 mW
     - VDD 0.76%, VSS 0.87% at 77.3 mW
   * - scan chains
     - 16 of 1,020 or 1,021 flops
     - 16 of 1,075 or 1,076 flops; the tester's pattern length grows by 55 shifts
   * - ``clk`` tree, own check
     - 296 ps insertion, 31.1 ps register skew
     - 315 ps insertion, 33.7 ps register skew

The block's drop stays within its share with the same bump array, so the mesh is release 1.0's. Its full-load
power is close to release 1.0's because the SRAMs' fixed 42 mW and their views' clock power make up most of it
(macros 78.8 mW of 97.8). The hand-off set is written by ``make LEVEL=ocm_lanes2 handoff`` into
``build/ocm_lanes2/handoff/`` with the same file names as release 1.0's.

Release 2.1, spare cells and a metal revision
---------------------------------------------

Release 2.1 is release 2.0's function and outline laid out again at level ``ocm_lanes2_spares``, with spare cells for
metal-only fixes and a read-only ``REVISION`` register. It drops into release 2.0's place: the abstract is release
2.0's in size, pins and blockages (own check ``handoff_lef_base``), and ports, constraints and the bump pitch are
unchanged. Its IR figures hold at four alignments of the bump array and are not known at others. The sign-off's run
uses the shift in both, which has the fewest bumps.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - ``ID``
     - 0x4F434D12
     - 0x4F434D13 (register map version 3)
   * - ``REVISION`` (0x0018)
     - unmapped, ``apb_pslverr``
     - bits 7:0 the metal revision, 0 on release 2.1
   * - spare cells
     - none
     - 680 in 34 clusters of 20, no register farther than 30 um from one (28.49 um at most, run r37), three clusters
       beside the register block
   * - resequencer input
     - an arrival waits for every drain, so a chain of releases or a burst on a full pool can drop frames of 24 bytes
       and more
     - an arrival every three cycles; each arrival is judged as if its flow's due entries had left, and one to be held
       releases a due entry and takes its place, so due entries leave while their flow's arrivals come. An arrival
       ahead of E but not after its list's last entry waits while its flow holds E, and a skip on a full pool waits
       while any flow holds its E, and one other than E waits while its flow's gap timer has expired. The arrivals
       behind a waiting one move from the input FIFO to the pool, which they may fill but for two entries, and are
       judged in the order they came
   * - BIST
     - the mask acts at once; a status capture just after a core reset can read done with the fail fields cleared;
       done 2,568 or 2,569 ``clk`` cycles after the ``tck`` edge
     - the mask is taken through synchronizers when a run starts; a capture reads the whole status or 0; done 2,569 or
       2,570 cycles after the ``tck`` edge
   * - bump sites of the IR checks (50 um array, from the lower-left corner)
     - 7 x 5 centred, x = 8.36 + 50\ *i*, y = 5.57 + 50\ *j* um
     - four alignments, the only ones checked. The sign-off's is 6 x 4 at x = 33.35 + 50\ *i* (*i* = 0 to 5), y = 30.57 +
       50\ *j* (*j* = 0 to 3), VDD where *i* + *j* is even, 12 VDD and 12 VSS bumps, 90 and 90 feed points
   * - power mesh
     - M8 and M9 straps 1.6 um wide, one of each net every 8 um
     - M8 straps 1.8 um wide every 6 um; M9 as in release 2.0
   * - abstract (LEF)
     - 316.71 x 211.14 um, 1,354 signal pins
     - identical in size, pins and blockages
   * - power at full load, typical corner (estimate)
     - 97.8 mW
     - 97.7 mW (run r37)
   * - static IR, full load at 1.0 times (limit 2.4%)
     - VDD 1.84%, VSS 1.76%, centred only
     - VDD 1.99%, VSS 1.40% at the shift in both, the sign-off's alignment (run r37)
   * - static IR, scan shift at 1.25 times (limit 3%)
     - VDD 0.76%, VSS 0.87%, centred only
     - VDD 0.86%, VSS 1.20% at 77.7 mW at the shift in both; the highest of the four alignments are VDD 0.99% (shift in
       x) and VSS 1.20% (run r37)
   * - scan chains
     - 16 of 1,075 or 1,076 flops
     - 16 of 1,084 or 1,085 flops; the 68 spare flops are on no chain while unused (run r37)

Reading the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software reads ``ID`` first. Where its bits 3:0, the register map's version, are 3 or more, ``REVISION`` at 0x0018
gives the metal revision in bits 7:0: 0 for release 2.1 as taped out, then one more for each change of metal. Bits
31:8 read 0. On earlier releases 0x0018 is unmapped and the read ends with ``apb_pslverr``. A metal revision changes
no port, pin or timing budget. Its functional change, if any, is described with it (see "Interface of ocm", section
"Metal revision 1 (rehearsal)", for the rehearsal's).

Open
----

Release 1.0 is commit 38d5654. The RTL is frozen at commit 27673b8, and the release run r14, from a clean clone,
ended in SIGNOFF PASS under the release bars. Release 1.1 is commit 9064423, an ECO on release 1.0's routed
database that makes the event counters clear on a read. Its release run r17, from a clean clone, ended in SIGNOFF
PASS under the release bars with its ``frozen`` check passing. Release 2.0 is commit 534a4c7, the two-lane
derivative at level ``ocm_lanes2``, whose release run r28, from a clean clone, ended in SIGNOFF PASS under the release
bars. Open in all three releases are:

* The resequencer's input FIFO drops frames of 24 bytes and more when one late number makes a chain of held entries
  due, or in a burst on a full pool (design review item S10).
* A BIST_STATUS capture within two ``tck`` cycles after a core reset can read done with the fail fields cleared (S11).
* The BIST mask acts at once during a run, without a synchronizer (S12), and IR was judged at the centred bump
  alignment only (S13).

Open in release 2.1:

* Its IR figures hold at the four bump alignments checked. The drop at other offsets of the array, or with the other
  rail on the lowest-left site, is not known (S18).

* Power and IR rest on the typical-only fakeram views and stay estimates, as do the timing models' SRAM arcs.
* The DRC check judges a draw of windows. Nine draws judged 369 of the 672 windows of release 1.0's die (runs r13
  and r15). On release 1.1 ten draws judged 33 of the 35 windows that hold the ECO's cells, and two stay unjudged
  (run r18). On release 2.0 nine draws judged 382 of the 704 windows (run r27).
* A check of the odd-order label map against the constellation mapping of the DOCSIS 3.1 Physical Layer Specification.
