Releases of ocm
===============

``ocm`` has been released three times, each time at its own level with its own sign-off configuration.
Release 1.0 is the block itself. Release 1.1 makes the event counters clear on a read, as an ECO on release
1.0's routed database. Release 2.0 is the two-lane derivative, laid out from its own synthesis on its own outline.
We built every release from a clean clone, with an empty HOME and an empty build folder, and signed it off under
the release bars. The figures of each release against the targets are tabled in the README.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - level
     - RTL
     - release run
     - verdict
   * - 1.0
     - 38d5654
     - ``ocm``
     - frozen at 27673b8
     - r14
     - SIGNOFF PASS
   * - 1.1
     - 9064423
     - ``ocm_eco1``
     - release 1.0's with ``eco/read_clear_rtl.patch``
     - r17
     - SIGNOFF PASS, ``frozen`` passing
   * - 2.0
     - 534a4c7
     - ``ocm_lanes2``
     - release 1.1's with ``eco/lanes2_rtl.patch``, frozen at d5f3994
     - r28
     - SIGNOFF PASS at ``ocm_lanes2``, ``ocm`` and ``ocm_eco1`` (``frozen`` passing), the own checks of
       ``ocm_eco1`` not recorded

Release 1.0
-----------

Release 1.0 is commit 38d5654, with the RTL frozen at 27673b8. We cloned it into an empty folder and ran ``make
ci`` and then ``make release`` (run r14, run record "Release 1.0 from a clean clone"). ``make ci`` passed. ``make
release`` rebuilt synthesis and layout, and the final DEF was byte for byte that of runs r08 and r10. The whole
sign-off then ran under the release bars and the locked limits, the outline goal included, and ended in SIGNOFF
PASS.

.. figure:: ../runs/ocm_layout.png
   :width: 480px
   :alt: routed layout of release 1.0

   The routed design of release 1.0 (the same layout since run r07), with the supply grid and fill hidden. The
   tables are placed west, the codeword buffers along the north edge and the reorder RAM east.

The project's own checks passed on the same build, and each was also seen to fail on its bad input:

* scan shift through all 16 chains
* BIST naming a seeded fault
* the four-state reset check
* SLVT share
* start and final utilization
* clock insertion and skew per clock
* static IR in scan shift at 1.25 times
* the hand-off set read back (views against the netlist's ports, each mode's SDC against its own constraints,
  and the chain report against the netlist)

Slack by mode and corner is in run r11 (run record "Release bars on the signed-off layout"), which judged the same
layout. The DEF has 1,356 pins, which are the 1,354 signal pins of the specification and the abstract and the two
supply pins VDD and VSS. The shapes of VDD and VSS are the M9 straps. The target check holds only the signal pins
to their edges.

The DRC check judges a draw of windows. Nine draws covered 369 of the die's 672 windows (54.9%), with no marker in
a judged class (runs r13, r14 and r15).

Defect of this release: the resequencer's input FIFO drops frames of 24 bytes and more when one late number makes a chain
of held entries due, or in a burst on a full pool (design review item S10, mended in release 2.1).

Defect of this release: a BIST_STATUS capture within two ``tck`` cycles after a core reset can read done with the fail
fields cleared, which reads as a passing run (item S11, mended in release 2.1).

Design review item R22 stayed open in release 1.0. The event counters can lose events between a read and the
clearing write. Release 1.1 fixes it.

Release 1.1
-----------

Release 1.1 is commit 9064423. Its one change is design review item R22. The 17 event counters clear on a read, a
write to them is ignored, and ``ID`` reads 0x4F434D02 (the interface, section "APB"). The RTL and testbench of
release 1.0 stay as they are. The change is kept as two patches in ``eco/``, which make applies to a copy in
``build/ocm_eco1/src/``, and the RTL change is ``eco/read_clear_rtl.patch``. We developed the ECO in run r16 (run
record "Release 1.1 ECO on release 1.0's routed database").

The ECO copies the new fan-in cones of the 274 changed register inputs into the routed database and removes the
gates left without a load. The new cells are placed with every other cell locked, and only the changed nets are
repaired and routed. Release 1.0 has no spare cells, so this is an all-layer ECO. No placed cell of release 1.0
moves or changes its master.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - goal
     - release 1.1
   * - cells added
     - at most 1,650
     - 1,280 (1,222 cone cells and 85 repair cells, less 27 cone cells that repair removed)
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
     - 2,969 (1,833 with changed pins, the rest rewired by the router around them)

.. figure:: ../runs/ocm_eco1_cells.png
   :width: 480px
   :alt: the ECO's cells on the die of release 1.1

   The ECO's 1,280 cells on the die of release 1.1, with every other standard cell and all wires hidden. Most lie in
   one cluster just east of the table field, near the counters that they drive.

For the release we cloned commit 9064423 into an empty folder and ran ``make ci`` and then ``make eco_release`` (run
r17, run record "Release 1.1 from a clean clone"). ``make ci`` passed. ``make eco_release`` rebuilt release 1.0's
routed database (final DEF sha256 6fb15f69f87f..., as in r14) and ran the ECO on it. The whole sign-off of
``signoff/ocm_eco1.toml`` then ran under the release bars with the same locked limits and ended in SIGNOFF PASS,
with ``frozen`` judged and passing against release 1.0's routed database and the ECO goals met. Every own check
passed on the ECO's final netlist and layout with its bad case failing, as for release 1.0, and so did the hand-off
set.

The ECO's own checks passed as well:

* the base is release 1.0's DEF
* the final netlist's cones of the changed inputs are proved equal to those of the patched RTL's netlist, and the
  base's are not
* the patched testbench fails on release 1.0's RTL as listed
* the hand-off LEF is release 1.0's, in size, pins and blockages

The patched testbench shows the defect on release 1.0, where nine of the twelve runs fail on the counter sums, the
FIFO drops or ``ID``. It passes on release 1.1.

Ten DRC draws judged 33 of the 35 windows that hold new cells and 95.7% of the rerouted wire, with no marker in a
judged class (runs r17 and r18). Two windows with three new cells each stay unjudged. Counted from the lower-left
corner of the 32 x 21 grid they are tile 10,7 (x 97.7 to 107.5 um, y 69.5 to 79.4 um) and tile 11,9 (x 107.5 to
117.2 um, y 89.3 to 99.3 um).

The kill of mutant 21 (flow 3's timer restart) rests on the cycle alignment of the reseq run's timed events with the
gap-timer tick, and the same fault on flow 5 survives the patched testbench. The patched testbench checks a read in
the cycle of an event on one counter only, and writes on two. Run record "Release 1.1 ECO on release 1.0's routed
database" lists its other limits.

Defect of this release: the resequencer's input FIFO drops frames of 24 bytes and more when one late number makes a chain
of held entries due, or in a burst on a full pool (design review item S10, mended in release 2.1).

Defect of this release: a BIST_STATUS capture within two ``tck`` cycles after a core reset can read done with the fail
fields cleared, which reads as a passing run (item S11, mended in release 2.1).

Release 1.1 has no pending item.

Release 2.0
-----------

Release 2.0 is the two-lane derivative, release 1.1 with two demapper lanes per channel, the planned
configuration. Each channel takes a beat of two subcarriers every cycle, 4,000 subcarriers per 1,000 cycles for
both. Its RTL is release 1.1's with one more patch, ``eco/lanes2_rtl.patch``, frozen at commit d5f3994. The patch
sets ``LANES`` = 2 and ``ID`` = 0x4F434D12, and a symbol's ``none`` descriptor leaves with the symbol's first beat.
That last change removed 16 ingress stall cycles from the workload.

The derivative is synthesized by the same script and laid out by release 1.0's stage scripts at level
``ocm_lanes2``, with its own settings in ``flow/ocm_lanes2.tcl``. Its outline is its own (run r19, run record
"Two-lane derivative: first synthesis and outline"):

* core 313.47 x 208.98 um
* die 316.71 x 211.14 um (66,870 um2, against a locked outline goal of at most 66,900 um2)
* starting utilization 52.95%

Pins keep release 1.0's edges, layers, depth and order, and each is moved to a track of its layer. What changes for
the chip between releases 1.1 and 2.0 is tabled in the integration notes, section "Release 2.0, the two-lane
derivative".

Closure took four fixes, each at its cause (run r22, run record "Two-lane derivative: routing and closure"):

* pins moved onto their tracks in release 1.0's order
* port buffers held through repair
* the scan enable tree's slews repaired before routing
* the crossing entry for the pclk chain's last flop

No violation was left for an ECO on the routed database.

.. figure:: ../runs/ocm_lanes2_layout.png
   :width: 480px
   :alt: routed layout of release 2.0

   The routed derivative (run r26), drawn as release 1.0's picture with the supply grid and fill hidden. It keeps
   release 1.0's macro arrangement on a die 1.3% wider and taller.

For the release we cloned the repository into an empty folder and ran ``make ci`` at commit 1188c22 (run r28, run
record "Release 2.0 from a clean clone"). It passed in 15.3 minutes (920 s, "15 passed, 0 failed") on the 15 cores
of the build machine, which a layout and a sign-off run shared at the time. We then fast-forwarded the clone to
534a4c7, which adds the route stage's setting and the recorded figures, and ran ``make LEVEL=ocm_lanes2 release``.
It rebuilt the derivative from synthesis to GDS with the final DEF of the working build's run r26 (sha256
d781c147f08b...). The whole sign-off ran under the release bars with the outline goal locked and ended in SIGNOFF
PASS. Every own check passed on the final netlist and layout with its bad case failing:

* scan shift through all 16 chains
* BIST on the final netlist naming a seeded macro and address
* the four-state reset check
* SLVT share
* start and final utilization
* clock insertion and skew per clock
* static IR in scan shift at 1.25 times
* the hand-off set read back
* the lockstep of the two surviving mutants

In the same clone ``make LEVEL=ocm release`` then ended in SIGNOFF PASS with every own check passing (27 minutes).
``make LEVEL=ocm_eco1 release`` reached SIGNOFF PASS with ``frozen`` passing, and its own checks were still running
when the record was written. ``make release`` over every level was not run as one call.

The layout scripts that the derivative shares with releases 1.0 and 1.1 leave their final DEFs as they were. We
rebuilt both after the last change to a shared script, in the clean clone of run r28 at commit 534a4c7::

    6fb15f69f87f9889fe28c1fd76c9c096aeb39b10d49382f809f6697dc58bcee2  build/ocm/final.def
    a7c30ce054fe3dc56f49b850020e22093380fdedf844f91588c0e87113db45f7  build/ocm_eco1/final.def

The two mutants that survive on release 1.0 (16 and 22) survive here too, numbered 15 and 22. They ran in lockstep
with the true RTL over every bench run and a 4,000-frame stress case with no output differing (``make
lanes2_lockstep``, run r22). The lockstep has no delays and two states, so mutant 15's load at the falling edge is
left to timing analysis. The stress case sends a frame on one flow every eight cycles. At one every four the
resequencer's input FIFO fills and drops a frame (``FIFO_DROP``, the defect S10 below), which the model does not follow.

Releases 1.0 and 1.1 have no ingress stall figure. Their bench prints only the throughput figures, which a stall at
every profile switch can pass (design review item D3). Their ingress also keeps a symbol's ``none`` descriptor at
the head of the FIFO until the next symbol's first beat discards it, which cost the two-lane copy a cycle at each
such symbol (item D4). Their workload runs give 2,000 and 1,000 all the same. Release 2.0 gives 4,000 and 1,000
against 3,960 and 990, with 0 ingress stall cycles.

Nine DRC draws judged 382 of the die's 704 windows (54.3%), with no marker in a judged class (runs r26 and r27). The
322 windows never judged lie mostly in the east quarter and the top rows.

Defect of this release: the resequencer's input FIFO drops frames of 24 bytes and more when one late number makes a chain
of held entries due, or in a burst on a full pool (design review item S10, mended in release 2.1).

Defect of this release: a BIST_STATUS capture within two ``tck`` cycles after a core reset can read done with the fail
fields cleared, which reads as a passing run (item S11, mended in release 2.1).

Release 2.0 has no pending item. At commit 534a4c7 all three levels of the time reached SIGNOFF PASS in separate
calls, and the own checks of ``ocm_eco1`` there are not recorded (run r28). The one call over every level, tried at
release 2.1's commit, reached SIGNOFF PASS at ``ocm_eco1``, ``ocm`` and ``ocm_lanes2`` with every own check passing
(run r33), and was stopped before its end.

Release 2.1
-----------

Release 2.1 is release 2.0's function and outline laid out again at level ``ocm_lanes2_spares``, with spare cells in
clusters and a read-only ``REVISION`` register whose bits come from tie cells that metal alone can restrap (run record
"Release 2.1: spare cells and the revision field"). It also mends faults of the earlier releases and of its own first
layouts (run records "Release 2.1 laid out again: input rate, BIST status and mask, IR alignment" and "Release 2.1 laid
out again: arrivals judged against the due heads, IR alignments stated", "Release 2.1 laid out again: arrivals behind
a waiting one spilled to the pool" and "Release 2.1 laid out again: spill reserve and timer skip"):

* The resequencer takes an arrival every three cycles and judges each arrival as if its flow's due entries had left.
  An arrival to be held releases a due entry of its flow and takes its place, and the arrivals behind one that waits
  move from the input FIFO to a spill list in the pool, which may use every entry but the last two (design review
  items S10, S14, S16, S17 and S19).
* A flow's expired gap timer skips ahead of its own arrivals, within the interface's bound (S20).
* A BIST_STATUS capture reads a run's whole status or none of it, also just after a core reset (S11).
* The BIST mask crosses to ``clk`` through synchronizers and is taken when a run starts (S12).
* Both IR checks run at four alignments of the bump array and the sign-off at the one with the fewest bumps, with
  closer M8 straps (S13). The drop at other alignments is not known.

Its RTL is release 2.0's patched copy with ``eco/revision_rtl.patch``, ``eco/reseq_bist_rtl.patch``,
``eco/reseq_due_rtl.patch``, ``eco/reseq_spill_rtl.patch`` and ``eco/reseq_pool_rtl.patch``, and its bench has the
matching bench patches. The die,
core and pins are release 2.0's, and the hand-off abstract matches release 2.0's in size, pins and blockages.

In the working build (run r37) the level was laid out again from synthesis at commit f30e6d7, and its whole sign-off
with ``--record`` at commit a4bd93f, on the same layout, ended in SIGNOFF PASS, 28 checks, with setup +37.5 ps and hold
+9.1 ps. Every own check passed with its bad case failing: the release 2.0 set (scan shift through all 16 chains, BIST
on the final netlist, the four-state reset, SLVT share, utilization, clock skew, static IR in shift at four alignments,
the hand-off set), the lockstep of the surviving request mutant, the spare, revision trace, revision force and abstract
checks, the full-load IR at four alignments and the resequencer comparison. Nine DRC draws judged 394 of the layout's 704
windows (56.0%), none with a marker in a judged rule.

The first layout of release 2.1, without these mends, had SIGNOFF PASS in the working build (run r29 B) and was
rebuilt in the release run r33, which was stopped during its sign-off (run record "Release 2.1 from a clean clone:
every level in one call"). A metal-only rehearsal on that layout
(``ocm_lanes2_meco``, run record "Release 2.1: the metal-only rehearsal") showed that the spares serve. The new layout
replaces the first, so the rehearsal is no level of the build; its scripts and patches stay in the tree and run at
commit b7be1b3.

.. figure:: ../runs/ocm_lanes2_spares_layout.png
   :width: 480px
   :alt: routed layout of release 2.1

   Release 2.1 as routed at commit f30e6d7 (run r37), drawn as release 2.0's picture with the supply grid and fill
   hidden.

Release 2.1 has no release verdict yet. It needs one ``make release`` over every level in a clean clone of the new
layout's commit.
