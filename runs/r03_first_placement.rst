First placement of the full netlist
===================================

Commit 27673b8, netlist of 63,515 cells. The flow computes the outline from the netlist, places the
13 macros by query, builds the grid, swaps 16,321 flops to scan flops, places, stitches the chains in
placement order and repairs each at-speed mode in turn.

- Core 309.42 x 206.28 um (die 312.66 x 208.44 um), 3:2 with the long edges north and south.
  Starting utilization 52.95%, 54.1% after repair.
- 16 chains of 1,020 or 1,021 cells (0.10% apart). One chain passes from the clk tree to the pclk
  tree, through one lockup latch. The four reset synchronizer flops of each domain and the 24 TAP
  flops stay off the chains.
- 67,800 cells after placement repair, besides 9,481 taps and the macros.

Timing at the slow corner with 5% derates (10% on the fakerams), 30 ps setup uncertainty, ideal
clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
   * - func
     - +35.8
     - 0
   * - capture
     - +35.8
     - 0
   * - bist
     - +73.7
     - 0
   * - shift (4 ns)
     - +195.2
     - 0

The target before routing was a WNS no worse than -50 ps, 5% of the period. The floorplan and scan
check passed all 13 of its items and failed, as it must, on a copy with one buffer turned to R90.
The placed netlist was proved equal to the RTL with scan enable held low (33 s).

The picture (``ocm_detail_place.png``) shows the logic gathered in the middle of the logic area
between the table block, the buffer row and the reorder RAM, with the south-east corner nearly
empty: placement density 0.62 leaves room that routing and hold buffers later use.
