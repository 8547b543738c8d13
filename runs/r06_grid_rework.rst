Power grid in one pass
======================

Commit fa001dd: the layout of r05 with the grid stage rewritten. The first whole sign-off run
(r05) read 119.5% of drop on VDD because the rails reached M9 in stacks that M8 straps blocked
wherever they lay over a rail: the grid stage placed 2,931 of about 8,800 stacks a net.

The new grid is one pass: rails on M1 and M2, narrow M7 straps (0.16 um), and the M8/M9 mesh
(1.6 um, 8 um a net). Stacks rise from the rails and from the macros' M4 pins to M7, and M7 meets
M8 at every crossing. The stage reports no failed via. V6 cuts stand at 78 nm and V8 cuts at
114 nm.

With M7 straps every 8 um a net, global routing kept one track of overflow at one gcell under
table 2 of channel 0, against the adjusted capacity, and the stage stopped. With 16 um a net the
layout routed with no overflow and no router violation, setup +26.0 ps and hold +12.0 ps at
global route. The sign-off IR check alone (``--only ir``) then read:

::

    OPEN  ir           0 of 2 items passed, 1335 s
            fail drop/VDD: 3.7751 % (at most 2.4), 26.4 mV at port_buffer_460 (179.415, 1.35)
            fail drop/VSS: 2.7404 % (at most 2.4), 19.2 mV at port_buffer_434 (187.191, 1.62)

Average drop was 2.4 mV. A 10 um map of the VDD drop shows 1 to 12 mV everywhere except the
bottom rows between x 165 and 200, at 23 to 26 mV. That is where the 288 pass-through inputs
enter and their port buffers stand packed against the south edge, about 20 uA per um of rail.
The 18 nm rails of M1 and M2 together are about 28 ohm/um, so a 16 um strap pitch along the rail
gives 20e-6 x 28 x 16^2 / 8 = 18 mV in the middle of a span. The fix is the 8 um pitch again,
which divides the rail term by four.

The overflow at 8 um lies where the M7 strap at x 66.6 crosses the channel under the table, and
the gcell had free tracks that the 15% reserve on M4 and M5 held back. The rail stacks now stand
in M3 to M6 as obstructions that the global router counts, so the reserve on M4 and M5 went to
12%. A global route from the same repaired database then ended with no overflow, and the next
run (r07) takes both changes.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (two-pass grid)
     - r06 (M7 straps, 16 um)
   * - rail stacks a net
     - 2,931
     - about 4,400
   * - VDD drop at 1.0 times full load
     - 119.5%
     - 3.78%
   * - VSS drop at 1.0 times full load
     - 115.7%
     - 2.74%
   * - own shift IR at 1.25 times (VDD, VSS)
     - 177.5%, 158.6%
     - 1.59%, 2.19%

The own shift check reads a lower drop because the pass-through inputs are held during shift.
DRC was not run on this layout.
