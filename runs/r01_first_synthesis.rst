First synthesis of the full netlist
===================================

Commit 5fd64e2, slow corner (SS, 0.63 V, 100 C), RVT and LVT cells, registers kept by name,
1,000 ps clock from the functional constraints. Both builds have the full design: two channels,
13 macros with their collars, the resequencer with its 256-entry pool, the TAP and BIST.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
     - estimate of the layout
   * - 1
     - 63,374
     - 16,370
     - 32,176
     - clock missed by 91 ps
   * - 2
     - 70,216
     - 17,251
     - 33,062
     - clock missed by 1,235 ps at pclk (reset path, fixed before placement)

Neither is near the planned 52,000 cells. One lane per channel is the nearer, so ``LANES`` is 1.
Both channels then take 2,000 subcarriers per 1,000 cycles, which meets the throughput goals
(1,980 and 990 per mille of the lanes). The size estimate in the specification is corrected to
about 63,500 cells at synthesis.

Where the cells go, beyond the plan:

- The resequencer is about 26,000 cells and 7,200 flops on its own (unit synthesis): the per flow
  and channel lists keep their head descriptors and a 256-entry link table in flops. The plan's
  16-slot window needed far less, and lost frames whenever one codeword carried more than 16
  frames of a flow.
- The eight delineation contexts (one per channel and profile) hold history, state and header
  fields for each.

The worst path of the LANES = 1 build ran from the LDPC offer queue's read pointer through a 4:1
select to ``ldpc_cw_*``, against a 450 ps output budget. Commit 27673b8 registers the queue head;
synthesis then gave 63,515 cells and an estimate 40 ps short, on the reset path to ``desc_valid``,
which placement closed.
