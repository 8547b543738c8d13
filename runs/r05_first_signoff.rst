First whole sign-off run
========================

Commit fe34589: RTL of 27673b8, the bench after the mutant work, the layout of the flow at that
commit (77,239 cells routed), four modes at SS, TT and FF. The run took 53 minutes.

::

    PASS  slack        78 of 78 items passed
    PASS  electrical   25 of 25 items passed
    PASS  crossings    16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M9.S.5: 1 of 'Min. spacing between two M9' ... at (101.64, 161.06)
            fail rule/V6.S.1-2-3: 1678 of 'Min. spacing between V6 : 45nm' at (59.62, 117.18) ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 119.52 % (at most 2.4), 837 mV at hold12339 (1.917, 103.41)
            fail drop/VSS: 115.73 % (at most 2.4), 810 mV at rebuffer7061 (239.76, 1.62)
    ERROR record       runs/signoff.csv has no row for ocm
    figures: synth_cells=63502 core_area_um2=63827 power_mw=96.962 setup_slack_ns=0.060318 hold_slack_ns=0.009337
    SIGNOFF FAIL ocm (not signed off): 26 passed; failed: ir, drc, record

Everything but the power grid passes: timing in every mode at both corners with extracted
parasitics and 5% derates (worst setup +60.3 ps, worst hold +9.3 ps), electrical rules, clocks and
port registers, constraints and exceptions, crossings, structure, equivalence of the final netlist
with the synthesized one and with the RTL (357 of 52,422 points rest on 20,000 random cycles, in the
demapper's gain products), gate-level simulation of both netlists from random and all-ones starts,
coverage, mutants (28 of 30 and 18 of 20), placement, routing and LVS.

Diagnosis of the two misses:

- The drop is not a matter of mesh width. Two thirds of the 219,000 VDD nodes read under 97%, the
  worst ones in the west strip and the logic area. The grid stage builds the M8 straps in a second
  pass and lists 47,000 via stacks from the rails to M8 and M9 as obstructed, so most rails reach
  the bumps through few paths. The next attempt builds rails, M8 and M9 in one grid with the stack
  cut pitches that the kit needs, and checks the via count before routing.
- All 1,678 V6 markers lie in the grid's M6 to M7 via arrays, which need a cut pitch of at least
  the 45 nm spacing rule; the M9 marker is one strap end.

The record figures were written afterwards from partial runs (size, placement, design and bench)
into ``runs/signoff.csv``; the timing and power figures are not recorded yet.

Own checks on the final netlist of the same layout, all passing, each failing on its bad input:
every chain shifts exactly its length (16 chains, 1,020 or 1,021 flops, one lockup latch), BIST
passes on good memories and names macro 2 address 200 for a stuck bit seeded there, and no control
output is unknown after reset with tck stopped. Not run: IR drop in scan shift at 1.25 times.
