Design review
=============

The architecture was reviewed by working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each row keeps a fault that a case showed, with its fix and the test or run that covers it.
R13 to R17 were found after the plan was fixed and changed the architecture.
The specification describes the design as fixed.

R18 to R21 came from our own runs and reasoning during the trial netlist. R22 came from a review of release 1.0's
register map after the release. D1 to D3 came from a review of the plan for the two-lane derivative, with its limits
and release 1.0's specification and run records, D4 from the derivative's first workload run, and D5 to D10 from
its routing, closure and own checks (run record "Two-lane derivative: routing and closure"). S1 to S5 came from a
review of the plan for release 2.1 (spare cells, the revision field and the metal-only rehearsal), with the register
block and resequencer RTL, the floorplan and settings scripts, the chain report and the ECO and release run records,
and S6 from release 2.1's first layout, S7 to S9 from the rehearsal's own checks and sign-off. S10 to S13 came from a
review of release 2.1's first layout against the interface, the crossing entries and the IR method, S14 from the new
bench cases of S10, S15 from the review of the interface's sentences on the cross constellations, and S16 to S18 from a
second review of release 2.1 against the resequencing rules and the placement of the bump array, and S19 and S20 from a
third review of release 2.1's spill list against the interface's input rate and gap timer. The testbench runs
named for R1 to R21 all pass on the RTL (sign-off bench check, commit 27673b8 and later). Sign-off figures that close a finding are in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A buffer row of 213 um centred on the core overlapped channel 0's tables, which sat in the same band.
     - high
     - Tables in a two-tier block in the west, buffer row east of it with a pin channel per macro and a centre gap.
       Row and column sums are written in the specification.
     - CI floorplan check (inside the core, no overlap, halos, orientation) and the first placement's run record;
       the sign-off's macro and placement checks pass.
   * - R2
     - With 101 to 115 held, two arrivals beyond the window on consecutive cycles from both channels skipped twice,
       and the second store overwrote the still-held 101.
     - high
     - Superseded by R14. A store takes a free pool entry, so a held entry is never overwritten. An arrival to a full
       input FIFO is dropped and counted.
     - Murphi models; reseq run with back-to-back held arrivals from both channels while ``desc_ready`` is low.
       Trial netlist.
   * - R3
     - Software disabled profile 2 during a 1024-QAM codeword and wrote row 40 while the lookup still read that table.
     - high
     - In-use flag per profile from a codeword's first lookup to its last. Table access only while the profile is
       disabled and not in use, otherwise ``apb_pslverr``.
     - apb run: a write to the active profile's table during traffic (error, LLRs unchanged) and to an idle disabled one
       (written and read back). Trial netlist.
   * - R4
     - After an odd number of accesses, ``rst_n`` alone cleared the core side of the toggle handshake and the last write
       was replayed two cycles after the release.
     - high
     - A side in reset copies the other side's synchronized toggle. APB accesses during a core reset end with
       ``apb_pslverr``.
     - reset_core and reset_split runs, each after an odd number of accesses and with an access in the first cycle after
       the release. Trial netlist.
   * - R5
     - 128-QAM demapped as a 16 x 8 rectangle gave confident wrong signs for the 32 arm points of the cross.
     - high
     - Cross-fold stage before the axis folds. The constellations and the approximation are defined in the specification.
     - orders run: reference-model LLR vectors for every order, arm points and the cut corners included. Trial netlist.
   * - R6
     - A start in the next symbol at index 1,250 was matched inside a codeword longer than a symbol, and with two starts
       in one beat lane 1 compared with the entry lane 0 had taken.
     - medium
     - Symbol count on beats and descriptors, matching within the symbol, lane 1 compared with the next entry,
       a one-subcarrier codeword dropped and counted.
     - codewords run: codewords longer than a symbol, two starts in one beat, a missing list. Trial netlist.
   * - R7
     - A codeword's payload of 222 words and 3 bytes let a header starting in the last word take pad bytes and be lost.
     - medium
     - Valid-byte count on the last payload word of a codeword.
     - frames run: headers across codeword ends with partial last words. Trial netlist.
   * - R8
     - A 16-cycle core reset lost about 19 SC-QAM packets in the pass-through, and ports without ready accepted transfers
       in reset.
     - medium
     - Pass-through without reset. ``ldpc_rd_ready``, ``ldpc_pl_ready`` and ``ldpc_release_ready`` low in reset.
       A release of an unowned half is ignored and counted.
     - reset_core run in mid-traffic, pass-through data checked through the reset; ldpc run for unowned releases.
       Trial netlist.
   * - R9
     - A falling-edge ``tdo`` had half a ``tck`` period against a 10 ns output delay, slack about -0.15 ns in every mode.
     - medium
     - ``tdo`` from a rising-edge register. The deviation from IEEE 1149.1 is stated with its reason.
     - Sign-off timing on ``tdo`` in every mode: met in the first whole sign-off run. The tap run samples ``tdo``
       on the rising edge.
   * - R10
     - A 50 um array with alternating supplies was modelled as a full 50 um grid per rail. Each rail has half the bumps,
       and the drop roughly doubles past the limit.
     - medium
     - Checkerboard model for the power sources and the shift IR run, mesh sized for it.
     - Sign-off IR check with the checkerboard sources: 1.88% on VDD and 1.50% on VSS at 1.0 times full load
       against 2.4% (run r08). Our shift IR check on the shift simulation's activity: 0.81% and 0.96% at 1.25 times
       against 3% (run r07 layout), and it fails with the feed points of one bump a rail.
   * - R11
     - In shift ``clk`` and ``pclk`` are one clock, and a ``pclk``-launched handshake bit into a ``clk`` D pin showed
       about -85 ps of hold at FF, which may not be buffered on a functional path.
     - medium
     - The shift SDC takes the hold check off those receiving D pins, because scan enable selects the scan input.
       Lockup-latch crossings stay timed.
     - Sign-off timing, exception and constraint checks in shift at the fast corner: met in the first whole run.
       The D pins keep a bound of one shift period, since the sign-off wants every crossing bounded.
   * - R12
     - Hold buffers for 2,242 SRAM inputs and for shift were left out of the cell count, and the core was sized with a
       repair allowance, giving 51% and not 53%.
     - medium
     - SRAM clock pins about 60 ps early on the register tree. Hold buffers counted. Starting utilization defined on cells
       after scan replacement.
     - Runs table (63,502 cells at synthesis, 77,165 routed in r07) and the CI utilization check (52.95%).
       SRAM clocks 44 to 65 ps early in r07; hold met at FF in every mode (+5.3 ps, run r08).
   * - R13
     - In a modem ``tck`` is stopped with ``trst_n`` low. With a synchronous TAP reset, test mode or BIST enable could come up
       set at power-up, bypassing the reset synchronizers or taking the SRAMs from traffic.
     - high
     - TAP state, instruction register, test mode, BIST enable and mask reset asynchronously on ``trst_n``.
     - tap run with ``trst_n`` pulsed while ``tck`` is stopped; four-state reset simulation. Trial netlist.
   * - R14
     - At rate 8/9 (25 frames of 72 bytes a codeword), frames 1 to 20 of a flow in a channel 0 codeword ahead of frame 0
       in channel 1 made the 16-slot window skip at frame 16 and drop frame 0 as late before the wait expired.
     - high
     - Pool of 256 entries shared by all flows, a list per flow and channel in arrival order. A gap is skipped only on
       timer expiry or a full pool.
     - reseq run with this case and with a full pool; Murphi models. Trial netlist.
   * - R15
     - Codewords A1, B1, A2 on one channel. A frame of profile A that starts in A1 continues in A2, but a single context per
       channel took B1's bytes as part of it.
     - high
     - Eight delineation contexts, one per channel and profile, and the payload carries its profile. A failed codeword ends
       only its own context's frame.
     - frames run with interleaved profiles on one channel and a failed codeword between them. Trial netlist.
   * - R16
     - A sender at sequence 40,000 after a core reset had every frame dropped as late for 25,536 frames, because E
       restarted at 0.
     - high
     - A flow is unsynchronized after reset and after its FLOW entry is written. The first descriptor sets E.
     - reseq run (rewritten FLOW entry) and reset_core run (sender far from 0 after the reset). Trial netlist.
   * - R17
     - Nine starts in one symbol filled the eight-entry FIFO while the first beat waited for ``last``, and the channel hung.
       At 16-QAM on 1,900 data subcarriers a symbol without a start made its first beat wait for a later symbol's list.
     - high
     - A beat waits only until the FIFO holds two entries or one with ``last``. A ``none`` descriptor marks a symbol
       without starts. Stale entries are discarded when the next symbol's beat meets them.
     - codewords run with eleven starts in a symbol and symbols without a start. Trial netlist.
   * - R18
     - A received cross-constellation point in a cut corner, or past the outermost column, took a wrong sign: Q0 inverted
       in the corner and I2 past the column, with only one grid unit of noise on a top-row point.
     - high
     - The cross fold limits the magnitude of x to the nearest arm column inside the fold and to the outermost body column
       outside it.
     - orders run: cut-corner and beyond-edge points of every odd loading against the model.
   * - R19
     - Once the last descriptor of a symbol had matched, the FIFO could be empty and the rest of the symbol waited for the
       next symbol's list, which the NCP decoder may only make from those beats.
     - high
     - A beat also passes once the entry marked ``last`` of its own symbol has left the FIFO.
     - codewords run (full-rate symbols after their last start) and workload run (no bubble, 2,000 subcarriers per
       1,000 cycles).
   * - R20
     - With ``rst_n`` and ``presetn`` low for only two ``pclk`` cycles at power-up, the APB request toggle was still unknown
       when the core left reset, and the handshake outputs went unknown (four-state netlist simulation).
     - medium
     - Power-up reset of at least four ``pclk`` cycles with both clocks running, stated in the interface.
     - Four-state reset check on the netlist (``make reset_xcheck``), which fails with the shorter reset.
   * - R21
     - An APB access made right after ``rst_n`` fell took three wait states, because the front end learned of the core
       reset through a two-flop synchronizer.
     - low
     - The front end takes the core reset from its pin through its own reset synchronizer on ``pclk``, which asserts at once.
     - reset_core run: access in the core reset with no wait state and ``apb_pslverr``.
   * - R22
     - Software read a counter and then wrote it to clear it. The two APB accesses lie tens of ``clk`` cycles apart,
       and the events between them were lost, as was an event in the cycle of the clearing write. ``LOST`` was read
       and written with 0 after 40 cycles, and a skip of 3 counted in between was lost.
     - medium
     - A read clears the counter. It returns the count of its ``clk`` cycle, and the counter restarts from that cycle's
       increment. A write to a counter is ignored without ``apb_pslverr``. ``ID`` reads 0x4F434D02.
       Made as an ECO on release 1.0's routed database, release 1.1.
     - Counter checks of release 1.1's testbench: counters read while their events occur at full load, the values read
       adding up to the stimulus's events for ``LOST``, ``LATE_DROP``, ``FIFO_DROP`` and ``HEADER_ERROR``, a read in
       the cycle of an event, a write that changes nothing. The same bench fails on release 1.0's RTL in nine of its
       twelve runs. Release run r17 (bench check and own check ``eco_bench_on_base``).
   * - D1
     - The derivative's cell setting had been raised to 140,000. The size check passes a synthesized netlist up to 1.5
       times the setting, so 210,000 cells would pass, three times the two-lane synthesis, and release 1.0's 104,000 was
       loosened.
     - high
     - The derivative keeps ``cells = 104000``, twice the requirements' estimate for the planned two-lane block, as
       release 1.0 does.
     - The sign-off's size check on the derivative's synthesis (69,919 cells, run r20).
   * - D2
     - The derivative's outline was not in its locked limits. A floorplan at 50% (core 69,568 um2) or one from a stale
       one-lane netlist passed every locked limit, and the project's own check allows 52% to 54%.
     - high
     - The derivative is built in two steps. Its outline is derived from its own synthesis in a run record, and the die
       area joins the locked limits as a goal at its RTL freeze.
     - Run record r19 (die 316.71 x 211.14 um, 66,870 um2, 52.95% from the frozen RTL's synthesis). The goal, locked at
       66,900 um2, passes in the derivative's whole sign-off (run r24) and in CI on the placed DEF.
   * - D3
     - A design that stalls six cycles at each of its at most 18 profile switches a channel printed 3,962 subcarriers per
       1,000 cycles and 990 per mille, and passed both throughput goals.
     - medium
     - The derivative's bench prints ``FIGURE ingress_stall_cycles``: workload cycles in which a channel holds a valid
       beat and has a free or filling buffer half for it, but is not ready. The locked limits hold it at 0.
     - Workload run on the derivative (0, run r20). A copy with one cycle held at each codeword start prints 30 and still
       passes both throughput goals (3,995 and 998): ``make LEVEL=ocm_lanes2 lanes2_stall_case``.
   * - D4
     - The stall figure was 16 on the first two-lane copy, 8 a channel, none at a profile switch. A symbol without a
       start leaves a single ``none`` descriptor at the head of the FIFO, which went stale when the next symbol's first
       beat met it and held that beat for a cycle.
     - medium
     - In the derivative a symbol's ``none`` entry leaves with the symbol's first beat, so the next symbol's first beat
       finds its own list at the head (``eco/lanes2_rtl.patch``). Releases 1.0 and 1.1 keep the old rule. Their
       workload runs give 2,000 and 1,000, and their bench has no stall figure.
     - Workload run on the derivative: 4,000 subcarriers per 1,000 cycles, 1,000 per mille, 0 stall cycles; codewords
       run with symbols without a start (run r20).
   * - D5
     - The derivative's pins, scaled from release 1.0's positions to the larger die, fell between their layer's
       tracks, and the first detailed route stopped with 121 ports that it could not reach (DRT-0073).
     - high
     - The floorplan moves each pin to the nearest track of its layer along its edge that keeps the reference's
       order, and stops if two pins share a track. Snapping each pin alone first swapped pins of two layers a few
       nanometres apart (``apb_paddr[0]`` on M4 and ``apb_paddr[1]`` on M6), which the CI target check caught.
     - Routed layouts of runs r22 and r25 with 0 router violations; the CI target check on pin order (run r25).
   * - D6
     - Setup repair at the timing repair stage removed the port buffers of ``apb_penable`` and ``ldpc_cw_ready``
       with 487 other buffers, and both ports met logic directly.
     - medium
     - The derivative holds its port buffers through repair (``keep_port_buffers``). Release 1.0, whose repair kept
       every port buffer, runs unchanged.
     - Sign-off port buffer check (electrical) on run r24, 25 of 25 items.
   * - D7
     - The derivative's outline goal could not be judged in CI, since no CI run measured a die area, and the
       derivative's goal check would have errored there.
     - medium
     - CI runs the placement check on the placed DEF (``-D layout=...``) beside the bench, so the die area, the
       throughput and the stall goal are all judged on every landing.
     - CI: 7 checks pass with the die at 66,870 um2.
   * - D8
     - The two surviving mutants were argued equivalent by a lockstep run on release 1.0's RTL only, and the scan
       shift check missed a clock inverter on a chain, predicting the wrong output polarity.
     - low
     - The lockstep is a make target on the derivative's copy, with a killed mutant as its bad case. The scan shift
       check counts clock inverters, as the chain report does.
     - ``make lanes2_lockstep`` and ``lanes2_lockstep_bad``; ``scan_shift`` on the derivative's final netlist, all
       16 chains (run r24).
   * - D9
     - Sign-off found 51 pins of the scan enable tree over the slew limit (0.45 ns against 0.32) on the layout with
       the reference's pin order. ``scan_en`` is a constant in every mode of the flow's constraints, so the flow's timer
       passed no slew down the tree and repair never saw an INVx1 left driving ten buffers.
     - high
     - The derivative's route stage takes the constant off and repairs the tree's design rules on the global routes
       (``repair_scan_enable_tree``). Release 1.0's tree has no such driver and its flow is unchanged.
     - Sign-off slew items on run r26 and the release run r28.
   * - D10
     - The crossing entry for the pclk chain's last flop into ``scan_out`` named one register, and each new stitch
       order put another register last, so the entry matched nothing and the crossing went unlisted.
     - low
     - The entry names the APB front end's registers (``u_apb.*``) into ``scan_out``, with the same reason.
     - Sign-off crossings check on runs r26 and r28.
   * - S1
     - ``REVISION`` reads ``{24'd0, revision}`` from tie cells behind a wrapper. Synthesis passes a constant at a kept
       wrapper's output on to its readers, so the read of 0x0018 can become a hard 0 and the tie pair restraps a net
       that reaches nothing. Equivalence, the RTL check and the bench all accept that.
     - high
     - ``dont_touch`` on each tie cell and its output net in the RTL, held in the database from the floorplan on.
       Folding was seen only with the synthesizer's cell rebuild turned on, and the attribute stops it there too
       (run record "Release 2.1: spare cells and the revision field").
     - ``make LEVEL=ocm_lanes2_spares revision_trace`` on the synthesized and the final netlist, with a folded bit
       as its bad case, and ``revision_force``, which forces each tie net on the final netlist and reads
       ``REVISION`` over the APB.
   * - S2
     - Copying the resynthesized fan-in cones of the changed registers, as release 1.1 did, does not fit in spares:
       a read data bit's cone is the whole read selector (release 1.1 copied 1,222 cells for 274 changed inputs),
       and a metal-only change cannot remove the old cones.
     - high
     - The rehearsal is a small gate-level patch on release 2.1's netlist, mapped onto spares in reach and counted
       by type against the clusters first. Only nets with no wire above M5 are tapped, and the sign-off's
       ``frozen`` check holds M6 to M9 and the vias above M5.
     - Sign-off equiv and frozen at level ``ocm_lanes2_meco``, and the rehearsal's run record.
   * - S3
     - 73.7% of the flops sit behind one of 196 clock gates, and the ``pclk`` and ``tck`` leaves lie at the east
       edge. A spare flop tapped to the nearest leaf can miss updates behind another register's gate or become an
       unsynchronized crossing.
     - high
     - A used spare flop takes an ungated ``clk`` leaf traced back to the port through buffers alone. The spare check
       lists each cluster's nearest ungated ``clk`` and ``pclk`` leaf, and hold is rechecked after the tap.
     - Sign-off equiv, crossings and slack at level ``ocm_lanes2_meco``; ``spare_check`` and its bad case.
   * - S4
     - The floorplan solves the core from the synthesized cell area at 53% in pairs of rows. Release 2.0's area lies
       0.5% above the lower edge of its row count, so a small change of synthesis moves every pin or takes the die
       over the locked 66,900 um2.
     - medium
     - Release 2.1 takes release 2.0's die and core from its floorplan, as it takes the pins, and reports its
       starting utilization (52.97%).
     - ``make LEVEL=ocm_lanes2_spares handoff_lef_base``, which compares the abstract with release 2.0's in size,
       pins and blockages, with a moved pin as its bad case; signoff's goals check.
   * - S5
     - A ``dont_touch`` spare flop placed before the clock tree stops the tree builder, and a used plain spare flop is
       a functional flop on no chain, which the chain report, counting only scan flops, does not see.
     - medium
     - Spare flops are SDFH scan flops with D, SI and the clock low, created after timing repair; a used one is
       spliced into the nearest chain in metal. The chain report fails on any clocked flop off the chains other than
       the TAP's, the reset synchronizers' and spare flops with the clock tied low.
     - The hand-off's chain report and its bad cases (a plain flop taken off a chain, a clocked spare flop), and the
       scan shift check on the rehearsal's final netlist.
   * - S6
     - The first layout placed the spares after the clock tree, to a reach of exactly 30 um. Timing repair then moved
       registers by up to 14 um, and one ended 31.67 um from its nearest cluster.
     - low
     - The spare stage runs after timing repair, where the routing stages moved registers by 0.27 um at most, and
       drops and adds clusters to a reach 0.5 um short of the limit.
     - ``make LEVEL=ocm_lanes2_spares spare_check`` on the final layout.
   * - S7
     - The clocked-spare bad case of the chain report clocked the first spare flop by name. On the rehearsal that
       spare is used and already on a chain, so the case produced no fault and the report rightly passed it: the
       bad case could not fail there.
     - low
     - The case takes the first spare flop on no chain (commit 7b21bf8).
     - ``make LEVEL=ocm_lanes2_meco handoff_scan_bad`` on the layout of release run r33 (run record r30).
   * - S8
     - The rehearsal's make include did not set the level's modes, so the hand-off timing summary got none and
       failed after the level's SIGNOFF PASS.
     - low
     - The include sets the modes (commit e04ca10).
     - The hand-off timing summary at ``ocm_lanes2_meco`` on the layout of release run r33 (run record r30).
   * - S9
     - The patched copies of release 2.1 and the rehearsal are stamped by the patches and the RTL, not by the make
       include that adds ``rtl/revision_bit.sv``. A copy made before that option was added kept a design
       description without the wrapper, and every check that elaborates the RTL failed (``MODMISSING``).
     - low
     - Open: a kept build folder must make the copy again by hand after such a change. A clean build, as in CI and
       the release run, is not affected.
     - Run record r30 (the first whole sign-off under make).
   * - S10
     - With a flow's held entries made due by one late number, or a full pool, arrivals waited for every drain of any
       flow and for their own flow's due heads. The input FIFO then dropped 23 of 131 frames of 24 bytes in a chain of
       29 releases, and 41 of 100 frames in a burst on a full pool, against a stated rate of one arrival every three
       cycles.
     - high
     - The arrival goes ahead of every drain. A copy of a held E is dropped as late instead of waiting, a stale copy no
       longer holds arrivals, a skip on a full pool stores the arrival in the popped entry in one step, and the flags
       take a refilled head from the RAM output.
     - The bench's reseq_drops run (chains at 24, 32 and 64 bytes, two interleaved flows, full pool at 24 and
       32 bytes), and ``make LEVEL=ocm_lanes2_spares reseq_compare`` (run records r34 and r35).
   * - S11
     - A core reset cleared BIST done and the results in one ``clk`` cycle, while done reached ``tck`` two cycles later,
       so a capture 12 ns after ``rst_n`` fell read done with the fail fields cleared, a passing run.
     - medium
     - The results hold through a core reset and the TAP captures them only with its synchronized done.
     - The bench's bist_fault run, captures at 2 to 70 ns after ``rst_n`` falls at ``tck`` periods of 20 and 28 ns.
   * - S12
     - The BIST mask crossing was waived as static, but the mask acted at once during a run without a synchronizer.
     - medium
     - The mask crosses through synchronizers of its own and is taken a cycle after the synchronized enable starts a
       run. The crossing entry is scheme synchroniser.
     - The sign-off's crossings check, and the bench's bist_fault run (mask widened and narrowed during a run).
   * - S13
     - Static IR was checked only with the bump array centred on the die, its most favourable place, with 18 VDD bumps.
       Shifted by half a pitch in both directions it has 12 a rail, and full load read 2.94% against 3%.
     - medium
     - Both IR checks run at four alignments and the sign-off at the one with the fewest bumps. Release 2.1's M8
       straps are closer and wider. The drop at other offsets of the array is not known (S18).
     - The sign-off's IR check at the shift in both, and the own checks ``shift_ir`` and ``full_load_ir`` at all four
       (run record r34).
   * - S14
     - With the fix of S10 but drains still free to lock the flow of an arrival being loaded, two interleaved flows at
       one frame every three cycles dropped 12 frames, since each drain of the first flow delayed its next arrival by a
       cycle.
     - high
     - A drain is not picked for the flow of an arrival that is being loaded or was loaded a cycle ago.
     - The bench's reseq_drops run, two-flow chain.
   * - S15
     - The interface said that the limited cross fold gives no wrong sign. In a cut corner a received point nearer a
       body point than the arm still takes the arm point's signs in I\ :sub:`2` and above and in Q\ :sub:`1`
       (hand check at 128-QAM, (9Δ, 8.5Δ)).
     - low
     - Open: the specification's "Constellations" says where the signs differ. The RTL is unchanged.
     - None beyond the hand check and a model of the interface's arithmetic outside the repository.
   * - S16
     - With S10's fix the arrival's flags compared it with an E that did not count its flow's due heads. With E+2 and
       E+4 held on channel 0, E+1 from channel 1 made E+2 due, and E+3 from channel 0 three cycles later was dropped
       as not after its list's tail. E+4 then left after the gap wait with one number lost.
     - high
     - An arrival ahead of E that is not after its list's tail is not picked while its flow has a due head or a stale
       copy with entries behind it, so the drains run first. Each due entry drained first took three cycles, and the
       FIFO dropped 35 of 154 frames of 24 bytes behind a chain of 50. The arrivals behind a waiting one now move to a
       spill list in the pool and are judged from there in the order they came.
     - The bench's reseq_drops run (the next number three and four cycles after the other channel's, 24 and 32 bytes;
       chains of 50 and 100 due entries in front of an arrival of the other profile, 24 and 64 bytes), and the rate
       comparison of ``make LEVEL=ocm_lanes2_spares reseq_compare`` (run records r35 and r36).
   * - S17
     - While one flow's arrivals came every three cycles its due heads were never drained, because the arrival goes
       first and locks the flow. Ten due heads and the flow's new frames filled the pool, and another flow then
       skipped its gap at once, losing a number and dropping it as late nine cycles later.
     - high
     - An arrival to be held while its flow has a due head releases that head and is stored in its entry in one step,
       as a skip on a full pool does. A skip on a full pool is not picked while any flow has a due head.
     - The bench's reseq_drops run (ten due entries and 257 or 300 frames behind them, then the other flow's gap).
   * - S18
     - The four bump alignments of the IR checks are symmetric about the die's centre lines, but the chip can place the
       array at any offset, with an edge almost 50 um from the nearest bumps. The documents called the shift in both
       the worst.
     - medium
     - Open: the documents say that the IR figures hold at the four alignments checked and are not known elsewhere.
     - None. No run computes the drop at other offsets.
   * - S19
     - With S16's spill list, a full pool and a flow's arrival waiting for 59 due entries, no arrival spilled while 16
       or fewer entries were free, and each entry that a due release freed was taken back by the next spill. The FIFO
       stayed at 15 or 16 and dropped 23 of 162 frames of 24 bytes, and flow 0 then skipped a gap.
     - high
     - A spill may take every entry but the last two, those that due releases free included. With one, a spill from a
       FIFO one short of full ahead of a store left no free entry while the spill list held arrivals.
     - The bench's reseq_drops run (59 and 40 due entries on a full pool, 24-byte frames behind them), and the stress
       runs of run r37.
   * - S20
     - A flow's gap timer expired while its own frames came every three or four cycles, but each arrival locked the
       flow, so the skip waited until the frames paused or the pool was full. At ``RESEQ_WAIT`` 1 it came 782 cycles
       after the first hold, and another flow then skipped at once and dropped its late number. Behind due entries it
       came 570 cycles after the last release, past the interface's 544.
     - high
     - An arrival other than E waits while its flow's timer has expired, so the skip goes first.
     - The bench's reseq_drops run (a gap in a burst of 24- and 32-byte frames with the other flow's gap behind it,
       and the gap after 3, 20 and 40 due entries, both timed against the interface's window).
