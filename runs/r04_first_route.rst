First routed database
=====================

Flow at commit 27673b8 for the netlist, with the layout scripts of a4df446, 88d0bb6 and the commit
that follows them (port buffers, slew check after repair).

Clock trees: 630 BUFx12f buffers on clk, mean register arrival 319 ps. The 13 SRAM clock pins hang
on the register tree 46 to 73 ps ahead of the mean (target 60 ps); hold repair covers the spread.
Every register on a port path lies within 30 ps of its clock's mean arrival (worst: clk +13.3 ps,
pclk -2.5 ps, tck +0.4 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS, at-speed modes (ps)
     - shift (ps)
     - hold WNS at FF (ps)
     - cells
     - SLVT
   * - after the tree, before repair (func)
     - -63.4
     -
     - -73.9
     - 68,753
     - 2.6%
   * - timing repair
     - +22.9
     - +319.0
     - +11.6
     - 74,927
     - 3.0%
   * - global route and repair
     - +58.5
     - +321.4
     - +12.0
     - 77,239
     - 5.0%

Global route has no overflow after the M6 adjustment over the buffer row was set to 0 and M4-M5 to
0.15. Detailed routing leaves no violation and no antenna fault. Utilization is 55.4%.

Three faults of the layout were found only by the whole sign-off run and fixed before the run
recorded in "First whole sign-off run":

- The SRAM clock buffers had the name of their own output net, which a netlist reader refuses
  (rtl, structure, crossings, equiv and gatesim could not run, and the parasitics of 13 clock nets
  were missing).
- Seven pins were over the 320 ps slew limit at SS behind one INVx1 that setup repair had added
  after the design-rule pass. The rules are now checked again after repair with a 40% margin.
- The port-buffer pass left the port's name on the logic's net, so every buffered port had a
  second driver in a netlist written from the layout (593 nets, plus 7 false loops).
