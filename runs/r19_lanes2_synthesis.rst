Two-lane derivative: first synthesis and outline
================================================

The derivative ``ocm_lanes2`` is release 1.1 with two demapper lanes per channel. Its RTL is the locked RTL
with release 1.1's patch and ``eco/lanes2_rtl.patch`` (``LANES`` = 2 at the top, ``ID`` = 0x4F434D12), applied by
``make LEVEL=ocm_lanes2 lanes2_synth`` to a copy in ``build/ocm_lanes2/src/``, and synthesized by release 1.0's
own script and settings. The outline follows from that netlist, by the same rule as release 1.0's: cells after
scan replacement plus macros, over the core, is 53% at the floorplan, on a 3:2 core with long edges north and
south, rounded to whole row pairs.

Synthesis
---------

Slow corner, registers kept by name and polarity, 1,000 ps clock of the functional constraints. The figures are the
synthesis tool's own (cells, registers, area with the 13 macros) and, after scan replacement, the floorplan stage's.

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - registers
     - area with macros (um2)
     - scan flops
     - cell area after scan replacement (um2)
   * - release 1.0 (``LANES`` = 1)
     - 63,515
     - 16,391
     - 32,197.7
     - 16,321
     - 10,684.0
   * - release 1.1 patched copy (``LANES`` = 1)
     - 63,385
     - 16,387
     - 32,180.4
     - 
     - 
   * - derivative, first copy (``LANES`` = 2)
     - 69,814
     - 17,271
     - 33,019.3
     - 17,201
     - 11,569.7
   * - derivative with the ``none`` fix (commit d5f3994)
     - 69,919
     - 17,271
     - 33,025.1
     - 17,201
     - 11,575.5

The second lane of each channel adds 6,429 cells, 880 scan flops and 885.7 um2 of cell area after scan
replacement to release 1.1, close to the plan's 881 flops and 886 um2 from the first two-lane synthesis of run
r01. The first copy's workload then showed 16 ingress stall cycles, which the derivative's patch removes (run
record "Two-lane derivative: placement to global route"). That change adds 105 cells and 5.8 um2 and leaves the
outline as it was, so the figures below hold for both netlists. The 70 registers left off the chains are the TAP's and the reset synchronizers', as in release 1.0. The
synthesis estimate misses the clock by 60 ps on the reset path from ``u_rst_core.second`` to ``desc_valid``,
the path that was 40 ps short in release 1.0's estimate and met with margin after placement. Placement met it
here too (run record "Two-lane derivative: placement to global route").

::

    Note: [FLOW-040] 69814 cells, 17271 of them registers, area 33019.3; the clock of 1000 ps is missed by 60 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

Outline
-------

::

    floorplan: 17201 scan flops, cells 11569.7 um2, macros 23110.1 um2, core 65433.6 um2
    floorplan: core 313.470 x 208.980 um, die 316.710 x 211.140 um, utilization 52.94%

    floorplan: 17201 scan flops, cells 11575.5 um2, macros 23110.1 um2, core 65444.5 um2
    floorplan: core 313.470 x 208.980 um, die 316.710 x 211.140 um, utilization 52.95%

(11,575.5 + 23,110.1) / 0.53 gives 65,444.5 um2 of core. At 3:2 that is a core 208.9 um high, rounded to a whole
number of row pairs (0.54 um), so 208.98 x 313.47 um (65,509.0 um2, 52.95%). The die adds four rows north and south
and 30 sites east and west, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - plan for the derivative
     - derivative
   * - core (um)
     - 309.42 x 206.28
     - 313.8 x 209.2
     - 313.47 x 208.98
   * - die (um)
     - 312.66 x 208.44
     - 317.1 x 211.3
     - 316.71 x 211.14
   * - die area (um2)
     - 65,171
     - about 67,000
     - **66,870**
   * - starting utilization
     - 52.95%
     - 53%
     - 52.95%

The derivative's die area, 66,870 um2 (316.71 x 211.14 um), is the figure that joins its locked limits as the
outline goal at its RTL freeze. The macros keep their sizes, so the 1,700 um2 of core gained all goes to the logic
area between the table block and the east edge, and into the 33 um channel between the two tiers of tables
(30.3 um in release 1.0).

Pins
----

The floorplan takes every pin from release 1.0's floorplan DEF: same edge, layer and depth, at the same fraction of
its edge, on the nearest track (``pin_reference_def`` in ``flow/ocm_lanes2.tcl``). The target check compares the
order along each edge with release 1.0's:

::

    PASS pin sides: 1354 signal pins on their edges and layers, 2 supply pins not judged here
    PASS pin order: every edge holds the reference's pins in its order (bottom 291, left 212, right 191, top 660)

Not checked here: the size checks of the sign-off command on this netlist, which its design run reports
(run record "Two-lane derivative: placement to global route").
