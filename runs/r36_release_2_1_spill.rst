Release 2.1 laid out again: arrivals behind a waiting one spilled to the pool
=============================================================================

In run r35's resequencer an arrival ahead of E that is not after its list's tail waits while its flow has a due head,
and it stays in the one arrival register. The FIFO stops for every flow, and the flow's due heads drain one every three
cycles, so each due entry in front of such an arrival costs the FIFO three cycles. With a chain of 50 due entries on
channel 1, E+53 alone in a profile 1 codeword on channel 0, and then E+1, E+52 and 100 frames in order in profile 0,
E+52 waits about 150 cycles and the FIFO of 16 drops 35 of 154 frames of 24 bytes. With 100 due entries and frames of
64 bytes it drops 21 of 204.

Mend
----

The arrivals behind a waiting one leave the FIFO for a spill list in the pool (``eco/reseq_spill_rtl.patch``, after
``eco/reseq_due_rtl.patch``). The judging rules are untouched. What changes is where an arrival waits to be judged:

* A spill is a pick of its own. It takes a free entry and appends the FIFO head to the spill list, whose head
  descriptor and channel are in registers, and whose other entries carry their channel in RAM bit 54. It is picked
  when the FIFO holds 12 or more while the arrival register loads or its arrival has already waited a cycle, and
  whenever the FIFO holds 15. It never follows a spill in execute, leaves 16 pool entries free and stops while the
  output queue is full.
* The arrival register takes the spill list's head before the FIFO head, so arrivals are judged in the order they came.
* A load pops the spill head into the empty arrival register. An arrival released in order, dropped, synchronizing,
  skipping or unsequenced does no list operation, so its pick also loads the next spilled arrival, and the refilled
  head is taken from the RAM output. The spill list then drains at up to one arrival every two cycles.

The first version loaded only into an empty register and spilled from every waiting FIFO of 8 or more. It passed the
two bench cases but failed the comparison's channel traffic at exactly three cycles for 5 of 20 seeds. Each spilled
arrival cost a spill, a load and its own pick, so once the list held entries it never drained, the pool filled and the
FIFO dropped (up to 257 held or queued, seed 10 dropped 32 frames). The reload in the same pick and the spill at 15 ahead of the
arrival gave the version that landed. With them, levels of 8, 10, 12 and 14 all passed the comparison, and 8, 12 and 14
dropped nothing in the stress runs below. The level of 12 was kept, which spills less often than 8 and leaves four
entries of the FIFO for the frames that come while a spill waits for a free cycle.

Bench and comparison
--------------------

``eco/reseq_wait_bench.patch`` adds the case above to the reseq_drops run at 24 bytes with 50 due entries and at
64 bytes with 100. The expected list names every frame with its channel and profile, and the monitor compares every
field.

.. list-table::
   :header-rows: 1

   * - case
     - RTL of run r35
     - this RTL
   * - chain of 50 due entries, 24-byte frames
     - 70 of 154 released, ``FIFO_DROP`` 35
     - 154 of 154 in order, every counter 0
   * - chain of 100 due entries, 64-byte frames
     - 120 of 204 released, ``FIFO_DROP`` 21
     - 204 of 204 in order, every counter 0

The earlier cases of the run print the same lines as in run r35: chains at 24, 32 and 64 bytes and the two-flow chain,
the full pool at 24 and 32 bytes, the next number three and four cycles after the other channel's, ten due entries with
257 and 300 frames behind them, and flow 5's takeover. All twelve bench runs pass on the patched copy.

``make LEVEL=ocm_lanes2_spares reseq_compare`` passes: the rate cases with no FIFO drop, and for 20 seeds of channel
traffic the releases at a frame every 3 cycles and every 3 to 6 equal those at 12 to 15. Outside the make target, the
same traffic at exactly three cycles was run on this RTL and on run r35's, in a work copy of the comparison bench with
the case above added (not committed):

.. list-table::
   :header-rows: 1

   * - traffic at exactly one frame every three cycles
     - RTL of run r35
     - this RTL
   * - 60 seeds, copies 0% and 10% (120 runs)
     - FIFO drops in 4 runs
     - none
   * - 15 seeds each of windows 16 and 32, overtaking 25% and 50% (60 runs)
     - FIFO drops in 26 runs
     - none
   * - chain wait at 3 cycles with 20, 50, 100 and 150 due entries, and at 8 cycles with 100
     - 35 drops at 50, 84 at 100 and 150, 21 at 8 cycles
     - none, every frame released

Sign-off
--------

``make LEVEL=ocm_lanes2_spares layout`` rebuilt the level from synthesis at commit 3e7f5b5, 8.8 minutes from the
synthesized netlist to GDS on eight threads, with global route overflow 0 and no router violation (final DEF sha256
231962a3f730...). ``make LEVEL=ocm_lanes2_spares signoff SIGNOFF_OPTIONS=--record
SIGNOFF_JOBS=8`` at commit 77858d5 ran the whole sign-off and then the own checks::

    PASS  slack        78 of 78 items passed, 1403 s
    PASS  ir           2 of 2 items passed, 2013 s
    PASS  drc          3 of 3 items passed, 2521 s
    PASS  mutants      2 of 2 items passed, 2602 s
            note: survivor 12 (all): ...ocm_bist.sv:178: u_bist.start stuck at 0 as the condition of 'if (start) begin', in the logic of u_bist.first_address
            note: survivor 22 (all): ...ocm_regs.sv:138: '(state == IDLE) & (req_seen != ack_toggle)' stuck at 1, in the logic of u_regs.new_request
    SIGNOFF PASS ocm_lanes2_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed with its bad case failing, the lockstep of the request mutant and the resequencer comparison
included. The hand-off set's abstract check built release 2.0's layout for its LEF in the same call.

.. list-table::
   :header-rows: 1

   * - figure
     - run r35
     - this layout
   * - setup slack, worst of func, capture and bist at SS
     - +21.4 ps
     - +51.1 ps (``u_delin.check_in_window_q[89]`` to ``u_delin.control_in_hit_q[2]``)
   * - hold slack, worst at FF
     - +2.7 ps
     - +9.8 ps
   * - cells at synthesis, placed
     - 71,808, 87,167
     - 72,519, 89,126
   * - cell area
     - 13,283 um2
     - 13,467 um2
   * - starting and final utilization, with taps and macros
     - 53.30%, 55.98%
     - 53.85%, 56.26%
   * - scan chains
     - 16 of 1,080 or 1,081
     - 16 of 1,084 or 1,085
   * - spare cells
     - 620 in 31 clusters, reach 29.31 um
     - 620 in 31 clusters, reach 29.26 um
   * - power at full load (estimate)
     - 97.8 mW
     - 98.0 mW
   * - sign-off IR at 1.0 times, shift in both
     - 2.05% VDD, 1.48% VSS
     - 1.81% VDD, 1.37% VSS
   * - own full-load IR at 1.25 times, four alignments
     - 2.59 to 2.82% VDD, 2.01 to 2.32% VSS
     - 2.42 to 2.54% VDD, 1.88 to 2.05% VSS
   * - own shift IR at 1.25 times, four alignments
     - 0.80 to 1.00% VDD, 0.62 to 1.20% VSS
     - 0.78 to 0.97% VDD, 0.64 to 1.18% VSS
   * - clk insertion, register skew
     - 309 ps, 25.5 ps
     - 291 ps, 25.3 ps
   * - pclk, tck insertion and skew
     - 185 ps, 5.0 ps; 145 ps, 0.8 ps
     - 211 ps, 6.5 ps; 123 ps, 0.7 ps
   * - SLVT share
     - 2.08%
     - 3.63%

The spill list adds 711 cells at synthesis. Placement is a new draw of the same scripts, and the setup figure rose by
30 ps with its worst path now in the delineator, which was not looked into further. The starting utilization is 53.85%,
within the target check's 53% plus or minus one point.

DRC: the sign-off's draw and eight more (``--only drc --seed N -j 2``, N = 11 to 18, 39 to 47 minutes each, two to
four at a time) passed, none with a marker in a judged rule. ``runs/drc_windows.py --grid 32 22`` over the nine folders
counts 379 of the 704 windows judged (53.8%). The rest were not judged.

CI on a clean clone of commit c81a01e with an empty HOME passed, "21 passed, 0 failed", in 17 minutes beside two DRC
draws.

Models
------

Both Murphi models follow the spill list: spill, load, reload and the head taken from the RAM output, with the new
priorities. Each checks that arrivals are judged in the order they came (age tags on the FIFO, the spill list and the
arrival register), and the cycle model that an entry is free, on one list or on the spill list. The cycle model spills
from one frame with no reserve. Its search stops 16 cycles after reset instead of 19, because at 17 the spill states
alone took 310 seconds, and two start states replay runs from reset to a spill list of two entries and to a full pool
and search 8 cycles on.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages (2 flows, pool of 3, modulo 8)
     - 328,016
     - 1,409,747
     - 4 s
     - no error, every cover hit, 4 new
   * - cycles (pool of 2, bound 16 and two replayed starts, one thread)
     - 2,314,956
     - 15,802,130
     - 190 s
     - no error, 21 covers hit, 7 new

Copies with a fault fail: the arrival register taking the FIFO head while the spill list holds entries (order, both
models), a spill right after a spill in execute and a spill append that ignores the load emptying the list (ownership),
and a spill that ignores the pool's room (pool over capacity in the message model). With a reserve of 0 and the spill
one short of full in reach, the cycle model found a spill taking the last free entry right after a store had taken it;
the RTL's reserve of 16 leaves room for that store. The cycle model also found, 22 cycles after reset in the old and the
new model alike, that in-order arrivals of a flow every three cycles keep a lone stale copy from being dropped. This is
listed in the README.
