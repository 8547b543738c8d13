Release 2.1: spare cells and the revision field
===============================================

Release 2.1 is release 2.0's function with the ``REVISION`` register, laid out again at level
``ocm_lanes2_spares`` with spare cells. The RTL patch (``eco/revision_rtl.patch``, commit 22f66dd) passed the
sign-off's lock, design, bench, coverage and mutants checks on the patched copy before layout
(``--only lock,design,bench,coverage,mutants``): 17 of 17 bench items, coverage 3 of 3, and the same two survivors as
release 2.0 (15, a clock inversion at a clock gate, and 22, ``new_request`` stuck at 1), which the lockstep run of
release 2.0 covers. That commit is release 2.1's RTL freeze.

Revision ties
-------------

Each ``REVISION`` bit is a TIELOx1 inside ``u_regs.g_revision[N].u_bit``, with ``dont_touch`` on the cell and on its
output net in the RTL. Synthesis of the patched copy keeps all eight and each drives the logic in front of
``u_regs.ack_rdata[N]`` (7 to 13 cells from tie to register). Folding did not happen with the project's
synthesis settings even without the attribute; it was seen only with the synthesizer's cell rebuild turned on,
where all eight ties vanished and the trace check failed on every bit. With the attribute they survive that
setting too. The floorplan marks the ties and their nets ``dont_touch`` in the database, so no later repair can
share, buffer or remove them (``kept_cell_regexp``).

Outline
-------

The floorplan takes release 2.0's die and core from its floorplan DEF (``outline_reference_def``), and release
1.0's pin order as release 2.0 does. The starting utilization is reported, not solved for: 52.97% (11,589.0 um2
of cells after scan replacement and 23,110.1 um2 of macros in a core of 313.47 x 208.98 um), against release 2.0's
52.95%. Solved again from the new cell area, the core would have taken the same 387 pairs of rows here, but a
change of 0.5% in cell area moves it by a pair.

Spare plan
----------

The spare stage runs after timing repair and before global routing (``flow/spare_cells.tcl``). Every cluster holds
the same 20 cells, all of the R flavour:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied
   * - SDFHx1 (D, SI and CLK low, SE on the scan enable net of the nearest chain flop)
     - 2
     - low
   * - NAND2x1, NOR2x1, XOR2x1
     - 2 each
     - NAND and XOR low, NOR high
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - AOI high, OAI low
   * - INVx1, BUFx2
     - 2 each
     - low
   * - INVx3, BUFx4
     - 1 each
     - low
   * - TIEHIx1, TIELOx1
     - 1 each
     - the cluster's tie nets

A gate's inputs go to its controlling value, so that its output stays constant while a metal fix moves the inputs
one at a time. Outputs are left open. Cells and tie nets are fixed and ``dont_touch``.

The pitch comes from the 30 um reach. The farthest point of a square tile from its centre is half its diagonal,
so a pitch p keeps every point within 30 um when p <= 30 x sqrt(2) = 42.4 um. The core then takes 8 columns and 5
rows of tiles of 39.18 x 41.80 um (half diagonal 28.65 um). Each tile that holds registers gets a cluster at the
middle of its registers, moved to the nearest free block of four rows. A tile cluster is dropped where every
register it serves is within reach of another cluster, and a last pass adds a cluster for any register still out of
reach. Both use a reach 0.5 um short of 30 um, for the registers that the routing stages still move. Three more
clusters stand at the centroid of ``u_regs``, where register-map fixes land.

Run r29 A: spares after the clock tree
--------------------------------------

The first layout (commit 0d3785c) placed the spares after the clock tree, before timing repair, to a reach of
exactly 30 um. It reached GDS in about 7 minutes on eight threads and its whole sign-off ended with every check
passing but ``record`` (no row yet). The own spare check on the final layout failed twice:

::

    FAIL spare dont_touch: 16 spare cells and nets without dont_touch, u_regs.g_revision[0].u_bit.g_low.u_tie first
    FAIL spare reach: u_ch1.u_lookup.read_field[1]$_DFF_P_ lies 31.67 um from the nearest cluster

The first was the check's own fault: the database escapes the brackets of bus bits in its names and the DEF reader
takes them off, so the revision ties were not found in the list of marked cells. They were marked. The second was
real. Timing repair moved 5,048 registers, 69 of them by more than 3 um and one by 14.3 um, after the stage had
placed the clusters with 0.4 um to spare. From timing repair to the final layout, 120 registers moved, by 0.27 um
at most. We moved the stage after timing repair and gave the cluster rules the 0.5 um margin above. A register
margin before timing repair would have needed about 3 um more reach and about ten more clusters.

Run r29 B: spares after timing repair
-------------------------------------

The second layout (commit e661fbe) and its whole sign-off with ``--record`` (37 minutes on eight jobs, peak 29.6 GB)
ended in SIGNOFF PASS, 28 checks, and every own check passed with its bad case failing.

::

    SIGNOFF PASS ocm_lanes2_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS spare clusters: 33 clusters of 20 cells each as the settings list, all fixed
    PASS spare reach: largest register to cluster distance 29.25 um (u_ch1.u_lookup.tbl_rdata[13]$_DFF_P_), bar 30.0 um
    PASS spare share: 660 of 84,945 cells, 0.78 %, bar 1 %
    lef PASS: size 316.71 x 211.14 um, 1354 signal and 2 supply pins and 15 blockage shapes on 15 layers as in the reference

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r26, r28)
     - release 2.1 (r29 B)
   * - clusters, spare cells
     - none
     - 33 (3 beside the register block, 28 on the grid, 2 added for reach), 660 cells, 0.78% of the routed cells
   * - largest register-to-cluster distance
     -
     - 29.25 um
   * - starting utilization, final
     - 52.95%, 55.63%
     - 52.97%, 55.60%
   * - cells at synthesis, routed (fill and taps aside)
     - 69,906, 85,654
     - 69,920, 84,945
   * - setup at SS after extraction
     - +48.5 ps, ``eq1_ncp_start[2]`` to ``u_ch1.u_ingress.queue[5][2]`` (equalizer port budget)
     - +39.6 ps, ``u_delin.check_in_window_q[87]`` to ``u_delin.control_in_hit_q[3]``
   * - hold at FF
     - +9.3 ps, a lane register to ``u_pt.out_data[216]`` SI
     - +9.3 ps, ``u_ch0.u_packer.count[0]`` to ``u_ch0.u_packer.a_old_count[0]`` SI
   * - power at full load, TT (estimate)
     - 97.8 mW
     - 97.5 mW
   * - static IR at full load, 1.0 times (limit 2.4%, estimate)
     - 1.84% VDD, 1.76% VSS
     - 2.02% VDD at the clock buffer of a table's SRAM, 1.66% VSS
   * - clk insertion, register skew (own check)
     - 315 ps, 33.7 ps
     - 332 ps, 22.5 ps
   * - SLVT share
     - 3.74%
     - 3.30%
   * - scan chains
     - 16 of 1,075 or 1,076
     - 16 of 1,075 or 1,076, every chain shifts; 66 spare flops off the chains, clock tied low
   * - static IR, shift at 1.25 times (own check)
     - 0.76% VDD, 0.87% VSS at 77.3 mW
     - 0.82% VDD, 0.88% VSS at 77.2 mW

The worst setup path moved off the equalizer's port budget to a path inside the delineator. Both are 40 to 50 ps
from the period and leave the port budgets met, so no change followed. Hold is the same 9.3 ps on a scan input at
FF. The spare stage's legalization moved neighbours by up to 2.4 um after timing repair, and global routing's repair
took setup from +33.8 ps at the stage to +25.0 ps before extraction.

Memory of the layout stages (peak resident, eight threads): timing repair 17.7 GB and global routing 17.6 GB, every
other stage under 2.1 GB.

Not checked here: the DRC draws over the whole die, which have their own run record.
