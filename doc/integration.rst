Integration notes for ocm
=========================

``ocm`` is a flat hard block of 300 x 200 um (core, first estimate) with pins on all four edges: equalizers west,
LDPC decoder and the SC-QAM bus's exit north, the SC-QAM bus's entry south, descriptors, APB, TAP and scan east.
Ports and registers are in "Interface of ocm". These notes give what the chip has to provide and what it gets.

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
The block's SDC times them as one clock there, so a skew between them at the boundary comes out of the shift hold margin.

Resets and sequencing
---------------------

The three resets are independent, and the block needs no order between them.

* ``rst_n`` asserts asynchronously and must be released in step with ``clk`` (the block resynchronizes it anyway).
  ``clk`` must run during the reset, because the registers reset synchronously behind the synchronizer.
* ``presetn`` likewise on ``pclk``.
* ``trst_n`` must be low at power-up. It clears the TAP, test mode and BIST enable without ``tck``.
  Hold it low, or pulse it, before releasing the core from reset.

After ``rst_n`` rises, start APB accesses four or more ``pclk`` cycles later. An earlier one may end with
``apb_pslverr`` and no effect. A bring-up writes the tables of disabled profiles, enables the profiles (``PROFILE_ENABLE``),
writes the flow table (``FLOW``) and enables the channels (``CTRL``).

Test modes through the TAP
--------------------------

The TAP is IEEE 1149.1 with a 4-bit instruction register and no boundary register. ``tdo`` changes on the rising edge
of ``tck``, so the tester samples it on the next rising edge. It is never tri-stated. IDCODE is 0x10C3D001, and its
manufacturer field (0x000) is set at chip level.

Scan:

1. Pulse ``trst_n`` or go through Test-Logic-Reset.
2. Shift instruction 0010 (SCAN) and pass Update-IR. Test mode is on, and the reset synchronizers are bypassed,
   so ``rst_n`` and ``presetn`` act directly.
3. Park the TAP in Run-Test/Idle and stop ``tck``. Test mode stays on while SCAN is the current instruction.
4. Shift with ``scan_en`` high at 250 MHz on ``clk`` and ``pclk``, capture with ``scan_en`` low and at-speed ``clk`` pulses.
   There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, of about 810 flops each (estimate).
   The chain order, inversions included, comes with the netlist.
5. Leave by loading another instruction or pulsing ``trst_n``.

Memory BIST:

1. Release ``rst_n`` and run ``clk`` at 1.0 GHz. Traffic must be idle.
2. Shift instruction 0011 (BIST_CTRL) and write 14 bits, enable (bit 13) set and the macro mask. Update-DR starts the run.
3. Shift instruction 0100 (BIST_STATUS) and read 27 bits until done (bit 25) is set. A run takes about 2,600 ``clk``
   cycles (estimate), so a poll 3 us after the start finds it done.
4. Read the per-macro fail bits, the lowest-numbered failing macro and its first failing address.
5. Write BIST_CTRL with enable clear to return the SRAMs to traffic.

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

The block's power comes from a bump array at 50 um pitch with VDD and VSS on alternate sites, 12 bumps per rail over the
core, each taken as a 20 um pad feeding the M9 straps under it. The power mesh is on M8 and M9, and narrow M7 straps
join it to the rails. Our IR figures hold only
for that source model. If the chip's bumps sit otherwise over the block, the IR check must be run again with the chip's sources.
The block's own share of the drop is 3% per rail at 1.25 times the higher of full load and scan shift.
The drop in the package and above the bumps adds to it and must be budgeted at chip level.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/ocm/handoff/``. It then reads the abstract and
both timing models back into an empty session and compares their pins with the ports of the netlist.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS
     - ``ocm.gds``, merged layout; the fakeram macros are empty cells, taken by their LEF
   * - abstract
     - ``ocm.lef``, pins at the die edge on M4 to M7, VDD and VSS on the M9 straps, every layer from M1 to M9 blocked
       over the whole die
   * - timing model
     - ``ocm_ss.lib`` and ``ocm_ff.lib``, func mode at SS and FF, on the extracted parasitics
   * - netlist
     - ``ocm.v`` (and ``ocm_pg.v`` with supplies), the routed scan netlist
   * - scan chains
     - ``scan_chains.txt``, the chain order, inversions included
   * - SPEF
     - ``ocm.spef``, extracted parasitics, one set for both corners
   * - SDC
     - ``sdc/func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc`` and the files they source
   * - TAP and BIST register map
     - "Interface of ocm", "TAP and test"

The block leaves no room for the chip's wires, so the abstract blocks each layer whole rather than tracing our shapes.
The chip's router reaches the pins through the blockage.

Each timing model comes from a session that holds only that corner's libraries, because with both loaded the fast model
gets the slow clock-to-output. The models carry no driving cell on the inputs, so the chip's own drivers are timed in
their place. They leave out the exceptions that name an end point, which here are the bounds on ``rst_n``, so its
setup arcs can be tighter than in the block's own timing.

The SDC files source their neighbours in ``sdc/``, so the folder reads from anywhere. The port budgets count from the
mean clock arrival at the registers once the Tcl variable ``clock_tree_built`` is set to 1 ahead of the SDC. Without
it they count from the clock edge.

Open
----

The RTL is frozen at commit 27673b8, and the whole sign-off run r08 (commit 3131029) ended in SIGNOFF PASS.
Open are:

* Power and IR rest on the typical-only fakeram views and stay estimates, as do the timing models' SRAM arcs.
* A check of the odd-order label map against the constellation mapping of the DOCSIS 3.1 Physical Layer Specification.
