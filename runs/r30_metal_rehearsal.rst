Release 2.1: the metal-only rehearsal
=====================================

The rehearsal changes release 2.1's routed database (run r29 B, final DEF sha256 105d85f7...) in the lower masks
alone, at level ``ocm_lanes2_meco``: ``REVISION`` moves to 1 and the ``FIFO_HIGH_WATER`` register at 0x001C is
added (see "Interface of ocm", section "Metal revision 1 (rehearsal)"). The RTL is release 2.1's patched copy with
``eco/meco_rtl.patch``, and the bench has ``eco/meco_bench.patch``. The layout reads neither: the change is a
gate-level patch on release 2.1's final netlist, written by ``flow/meco_patch.py``, and the sign-off's equiv check
proves the patched layout equal to the resynthesized patched RTL.

The patch
---------

Copying the resynthesized cones, as release 1.1 did, was not an option: the new read data bits sit at the end of
the whole read selector. The patch finds its signals by the registers that drive them and puts the new value into
each changed register input through an XOR, which is exact because release 2.1 loads ``ack_rdata`` with 0 and
``ack_error`` with 1 at an unmapped address. Where it could, the XOR sits one or two gates before the register
input, off the last stage. The address-7 decode reuses three decode nets of release 2.1's logic, since
``request_addr[13]``'s net has wire on M6 and may not be tapped. The mark is a carry-lookahead comparator and one
OAI22 a bit, with the reset folded into the two selects. The generator simulates its logic against the intended
function before and after mapping onto spares, with the kit's cell functions, and writes no patch when they differ
(bad case ``make LEVEL=ocm_lanes2_meco meco_patch_bad``, selects swapped).

Gates by kind against the free spares of the nine clusters within 30 um of the patch's registers, counted before
the run (``reports/meco_patch.rpt``):

.. list-table::
   :header-rows: 1

   * - kind
     - gates
     - spares of the same kind
     - spares that fit
   * - AOI21
     - 3
     - 9
     - 18
   * - BUF
     - 7
     - 27
     - 27
   * - INV
     - 7
     - 27
     - 81
   * - NAND2
     - 9
     - 18
     - 36
   * - NOR2
     - 11
     - 18
     - 36
   * - OAI21
     - 1
     - 9
     - 18
   * - OAI22
     - 5
     - 9
     - 9
   * - SDFH (the mark's five registers)
     - 5
     - 18
     - 18
   * - XOR2
     - 6
     - 18
     - 18
   * - total
     - 54
     - 162
     -

The 54 cells are a little over the plan's 35 to 50, because timing and slew needed seven buffers (the two selects
and the five ``fifo_count`` bits). The spares used, by cell: AOI21x1 2, AOI22x1 2, BUFx2 4, BUFx4 3, INVx1 2,
INVx3 2, NAND2x1 9, NOR2x1 9, OAI21x1 4, OAI22x1 6, SDFHx1 5, XOR2x1 6, from clusters c00, c01, c02 (beside the
register block), c09, c10 and c16.

Each new flop joins the nearest chain between two ``clk`` flops and takes the clock leaf of the flop whose SI it
then drives, an ungated ``clk`` leaf. A first trial on the nearest leaf of any kind left 1 ps of hold. Chains 2 to
5 go to 1,077 flops and the rest stay at 1,075 or 1,076 (0.19%). ``REVISION`` bit 0's TIELO output is disconnected
and the abutting ``spare_rev0_tiehix1`` drives the bit's net.

Routing with the upper masks held
---------------------------------

The routing stage starts from the DEF, makes every other net special with its shapes as special wires, and routes
the changed nets on M2 to M5. Nets whose M1 or M2 wires crowd a pin that was open in the base (a spare's output)
are routed again too, unless they have wire above M5. ``flow/meco_splice.py`` copies only the rerouted nets into
the patched DEF and fails if any other net differs from the base or a rerouted net reaches M6 (bad case
``meco_splice_bad``). The shared finish stage placed no filler, since no cell moved.

::

    meco netlist: 193 pins moved, 95 nets changed, 0 left empty and removed
    meco route: 17 nets near pins that were open routed again, 4 held for their upper wires
    meco route: 0 router violations, 0 antenna violations
    nets rerouted: 116 (54 of them new), nets removed: 0
    layers of the rerouted nets: M1 M2 M3 M4 M5

The make stages took 2 s (netlist), 9 s (route, 1.1 GB), 2 s (database) and 2 s (finish), and the GDS about a
minute.

Trials
------

Mapping by wirelength alone missed setup by 675 ps. Five trials closed it: the lookahead comparator, the XOR off
the last stage, placement by a rough delay and slew model, and the buffers on the selects and ``fifo_count``. One
trial left 14 pins of the ``fifo_count[3]`` net over the 0.32 ns slew limit. All trials were on scratch copies of
release 2.1's database.

Sign-off
--------

The frozen table holds ports, pins, pin order, outline and base layers against release 2.1's final DEF, and the
masks of M6 to M9 and V5 to V9. The frozen check passed 14 of 14 items. It counts a tie cell only while it drives a
net, so the restrap reads as one cell added and one removed, while base layers find every cell of release 2.1 in
its place. Reconnecting the TIELO in a copy of the DEF gave 0 and 0. The configuration's goals allow exactly that.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r29 B)
     - rehearsal
   * - cells added, removed, resized, moved
     -
     - 1, 1, 0, 0 (the tie restrap)
   * - nets rerouted
     -
     - 116, 54 of them new
   * - masks changed
     -
     - M1 to M5 and V1 to V4; M6 to M9 and V5 to V9 unchanged
   * - setup at SS, sign-off
     - +39.6 ps
     - +38.0 ps, worst end point ``u_regs.ack_rdata[0]`` D
   * - hold at FF, sign-off
     - +9.32 ps
     - +9.37 ps
   * - hold at SS, sign-off
     - +27.1 ps
     - +28.3 ps

The level's whole sign-off with ``--record`` (commit 008ed26 with the patched copy made again, ``-j 6`` beside CI and
DRC draws, 47 minutes) ended in SIGNOFF PASS, and its frozen items read 0 changes in ports, pins, pin order,
outline, base layers and each of M6 to M9 and V5 to V9:

::

    PASS  frozen       14 of 14 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 834 s
    SIGNOFF PASS ocm_lanes2_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.037987 hold_slack_ns=0.009373 ... power_mw=97.483

DRC draws on the changed wires: the 116 rerouted nets have 2,174 um of wire in 34 windows of the 32 x 22 grid. The
sign-off's own draw and seeds 11 and 12 (``--only drc --seed N``) passed with no marker in a judged rule and judged
the windows that hold 1,848 um of it (85.0%, ``runs/drc_windows.py --nets`` over the routed nets). The windows with
the other 15% stay unjudged.

The first whole sign-off under make failed every check that elaborates the RTL (``MODMISSING TIEHIx1_ASAP7_75t_R``):
the patched copy had been made before the level's make include passed ``--add-file`` for the revision wrapper, and
its content stamp does not cover the include, so the copy's design description lacked ``rtl/revision_bit.sv``. It
was made again by hand and the whole sign-off run again.

Not checked: the spare check does not run at this level, since it refuses any spare whose output is wired and does
not read which spares the patch used.

The level's own checks after that sign-off passed but for two, listed as misses there and fixed since:

* ``handoff``: the timing summary got no modes (``timing_summary.py: error: argument --modes``), because the
  level's make include did not set ``LAYOUT_MODES``. The include sets it since commit e04ca10.
* ``handoff_scan_bad``, clocked-spare case: the case clocked the first spare flop of chain 5's clock, which on the
  rehearsal is ``spare_c00_sdfhx1_0``, a used spare already on a chain, so the chain report rightly did not fail.
  Since commit 7b21bf8 the case takes the first spare flop on no chain.

Both were run again on the rehearsal's layout from the release run r33 (final DEF sha256 c5f93b00...), in a working
checkout on copies of the clone's layout files while the clone's sign-offs ran: the hand-off timing summary now
lists all four modes at SS and FF with no failing end point (worst setup +22.97 ps at SS and worst hold +8.32 ps at
FF on the hand-off SPEF, against +38.0 and +9.4 ps in the sign-off, which extracts its own parasitics), the SDC
read-back and replay of all eight scenes and their two bad cases pass, and the clocked-spare case takes
``spare_c00_sdfhx1_1`` and the chain report fails on it as it must (``scan chains FAIL: spare_c00_sdfhx1_1: a spare
SDFHx1 with its clock on clk, on no chain``). The release run itself runs the whole hand-off set (run record r33).
