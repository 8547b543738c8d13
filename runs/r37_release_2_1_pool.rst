Release 2.1 laid out again: spill reserve and timer skip
========================================================

Two faults were left in run r36's resequencer, both with ``desc_ready`` high all the time.

The spill list left 16 pool entries free. With flow 1's gap and flow 0's chain of 59 entries on channel 1 filling the
pool, and E+62 alone on channel 0, E+1 made the chain due and E+61 then waited for it. No arrival spilled while 16 or
fewer entries were free, and once the spill list held an entry, each entry that a due release freed went to the next
spill. The FIFO stayed at 15 or 16 for about 340 cycles and dropped 23 of 162 frames of 24 bytes, and flow 0 later
skipped the gap that a dropped number left.

A flow's gap timer could expire while its own frames came every three or four cycles and not be acted on. The arrival
goes ahead of every drain, and each arrival locks its flow for two cycles and holds off its drains while the next one
loads, so the skip waited until the frames paused or the pool filled. At ``RESEQ_WAIT`` 1, with A+1 missing and A+2 to
A+277 coming back to back, A skipped 782 cycles after A+2, when the pool was full, and flow 1 then skipped at once and
dropped B+1 as late. Behind a chain of due entries the skip came 570 cycles after the flow's last release, when the
burst ended, against the interface's bound of 544.

Mend
----

``eco/reseq_pool_rtl.patch``, after ``eco/reseq_spill_rtl.patch``:

* A spill may take every pool entry but the last two, those that due releases free included. With three or more free
  at the pick, a store judged while the spill executes still finds two. A reserve of one was tried in a debug copy
  and reached a nonempty spill list with no free entry in 2 of 180 stress runs; two reached it in none.
* An arrival other than E waits while its flow's gap timer has expired, so the timer's skip is picked first. The wait
  costs the flow one drain, three cycles, once per skip.

Both change the RTL of the laid-out level, so the level was laid out again from synthesis.

Bench and stress
----------------

``eco/reseq_pool_bench.patch`` adds seven cases to the reseq_drops run, each from a core reset. The monitor records the
cycle at which each release leaves the port. The gap cases measure from A+2's last payload word, with the 11-cycle
path of a frame released at once added to both ends of the interface's window, or between two releases at the port.

.. list-table::
   :header-rows: 1

   * - case
     - RTL of run r36
     - this RTL
   * - 59 due entries on a full pool, 24-byte frames behind the waiting arrival
     - 124 of 164 released, ``FIFO_DROP`` 23, ``LOST`` 1
     - 164 of 164 in order, every counter 0
   * - 40 due entries on a full pool
     - 86 of 145 released, ``FIFO_DROP`` 31, ``LOST`` 1
     - 145 of 145 in order, every counter 0
   * - gap in a burst of the flow's 24-byte frames, window 267 to 555
     - skip after 782 cycles, ``LOST`` 2, ``LATE_DROP`` 1
     - skip after 314 cycles, ``LOST`` 1, B+1 and B+2 in order
   * - the same with 32-byte frames
     - skip after 1,034 cycles
     - skip after 311 cycles
   * - gap after 20, 40 and 3 due entries, window 256 to 544 after the last release
     - 570, 570 and 570 cycles
     - 480, 516 and 411 cycles

The earlier cases of the run print the same lines as in run r36, and all twelve bench runs pass on the patched copy.
``make LEVEL=ocm_lanes2_spares reseq_compare`` passes.

Outside make, a work copy of the comparison bench with these cases added (not committed) ran channel traffic at
exactly one frame every three cycles on both RTLs:

.. list-table::
   :header-rows: 1

   * - traffic at exactly three cycles, ``RESEQ_WAIT`` 1 unless given
     - RTL of run r36
     - this RTL
   * - run r36's set: 60 seeds with copies 0% and 10%, windows 16 and 32 with overtaking 25% and 50% (180 runs)
     - no FIFO drop
     - no FIFO drop
   * - windows of 150, 200, 256 and 300 numbers of a flow on their way, 20 seeds each
     - FIFO drops in 2 runs at 200, 1 at 256 and 1 at 300
     - FIFO drops in 1 run at 300
   * - random and channel traffic, windows 8, 100 and 400, ``RESEQ_WAIT`` 1 and 4, and ``desc_ready`` 60% (180 runs)
     - FIFO drops in 8 runs, all at window 400
     - FIFO drops in the same 8 runs, fewer frames in 5 of them and more in 3
   * - the first case above with 100, 1,000 and 3,000 frames behind the wait
     - (not run)
     - no FIFO drop

Every release in these runs was checked against the frame sent with its tag, none came twice, each flow's releases
rose, and sent frames equalled releases and drops at the end. The runs that still drop keep the pool full, because a
flow has more numbers on their way than the pool holds. In the one at window 300 the free entries fell from 40 to 2
over 400 cycles while every arrival passed through the spill list: each spilled arrival costs a RAM write and read, and
one that releases a due head of a longer list and takes its entry costs two more, four RAM cycles for a frame every
three. The interface now states this limit.

Sign-off
--------

``make LEVEL=ocm_lanes2_spares layout`` rebuilt the level from synthesis at commit f30e6d7, 9.3 minutes from the
synthesized netlist to GDS on eight threads, with global route overflow 0 and no router violation (final DEF sha256
2b671f83e017...). ``make LEVEL=ocm_lanes2_spares signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=8`` at commit a4bd93f,
which adds the bench patch to the same layout, ran the whole sign-off and then the own checks::

    PASS  slack        78 of 78 items passed, 1785 s
    PASS  ir           2 of 2 items passed, 3209 s
    PASS  bench        17 of 17 items passed, 3300 s
    PASS  drc          3 of 3 items passed, 3832 s
    PASS  mutants      2 of 2 items passed, 3911 s
            note: survivor 12 (all): ...ocm_bist.sv:178: u_bist.start stuck at 0 as the condition of 'if (start) begin', in the logic of u_bist.first_address
            note: survivor 22 (all): ...ocm_regs.sv:138: '(state == IDLE) & (req_seen != ack_toggle)' stuck at 1, in the logic of u_regs.new_request
    SIGNOFF PASS ocm_lanes2_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed with its bad case failing, the lockstep of the request mutant and the resequencer comparison
included.

.. list-table::
   :header-rows: 1

   * - figure
     - run r36
     - this layout
   * - setup slack, worst of func, capture and bist at SS
     - +51.1 ps
     - +37.5 ps (input ``eq0_ncp_last`` to ``u_ch0.u_ingress.queue[0][19]``)
   * - hold slack, worst at FF
     - +9.8 ps
     - +9.1 ps
   * - cells at synthesis, routed
     - 72,519, 89,126
     - 72,241, 88,234
   * - cell area
     - 13,467 um2
     - 13,385 um2
   * - starting and final utilization, with taps and macros
     - 53.85%, 56.26%
     - 53.81%, 56.14%
   * - scan chains
     - 16 of 1,084 or 1,085
     - 16 of 1,084 or 1,085
   * - spare cells
     - 620 in 31 clusters, reach 29.26 um
     - 680 in 34 clusters, reach 28.49 um
   * - power at full load (estimate)
     - 98.0 mW
     - 97.7 mW
   * - sign-off IR at 1.0 times, shift in both
     - 1.81% VDD, 1.37% VSS
     - 1.99% VDD, 1.40% VSS
   * - own full-load IR at 1.25 times, four alignments
     - 2.42 to 2.54% VDD, 1.88 to 2.05% VSS
     - 2.43 to 2.57% VDD, 1.90 to 2.09% VSS
   * - own shift IR at 1.25 times, four alignments
     - 0.78 to 0.97% VDD, 0.64 to 1.18% VSS
     - 0.75 to 0.99% VDD, 0.72 to 1.20% VSS (77.7 mW)
   * - clk insertion, register skew
     - 291 ps, 25.3 ps
     - 302 ps, 31.5 ps
   * - pclk, tck insertion and skew
     - 211 ps, 6.5 ps; 123 ps, 0.7 ps
     - 178 ps, 4.2 ps; 144 ps, 0.9 ps
   * - SLVT share
     - 3.63%
     - 3.47%

Synthesis gives 278 cells fewer than in run r36. Placement is a new draw of the same scripts: the setup figure fell by
14 ps with its worst path now at an equalizer input, and the spare stage placed three more clusters to keep every
register within 30 um of one. None of this was looked into further. The starting utilization is 53.81%, within the
target check's 53% plus or minus one point.

DRC: the sign-off's draw and eight more (``--only drc --seed N -j 2``, N = 11 to 18, 35 to 44 minutes each, two to
four at a time) passed, none with a marker in a judged rule. ``runs/drc_windows.py --grid 32 22`` over the nine folders
counts 394 of the 704 windows judged (56.0%). The rest were not judged.

CI on a clean clone of commit a4bd93f with an empty HOME passed, "21 passed, 0 failed", in 24 minutes beside two DRC
draws and a model search.

Models
------

Both Murphi models follow the mend. An arrival of a flow whose gap timer has expired waits unless it equals E. The
message model checks that the skip then goes to the entry that was lowest when the timer expired, and the cycle model,
in a check rule that puts the state back, that the skip comes within 12 cycles while late frames of the flow come as
fast as the FIFO takes them (with 8 the check failed on this RTL, where another flow's due head and the load of the
waiting arrival went first and the skip took 9 cycles). Both check that no skip is judged while arrivals wait in the
pool. The cycle model now has a pool of 3 and the RTL's reserve of two, so it spills only into an empty pool and its
spill list holds one entry, and it checks that the pool keeps a free entry while the spill list holds one. Its start
states now replay four runs, one of them to a FIFO one short of full; the run to a two-entry spill list is gone.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages (2 flows, pool of 3, modulo 8, reserve 1)
     - 957,516
     - 4,347,095
     - 19 s
     - no error, 18 covers hit
   * - cycles (pool of 3, reserve 2, bound 16 and four replayed starts, one thread)
     - 2,338,808
     - 18,149,836
     - 261 s
     - no error, 23 covers hit

Copies with a fault fail: without the timer wait, the message model's skip passes an arrival (11 steps) and the cycle
model's timer skip is starved by late frames of its flow; with a reserve of 0 in the message model an arrival skips
while arrivals wait in the pool (12 steps); in the cycle model a reserve of 1 leaves the pool with no free entry while
the spill list holds an arrival (the replayed FIFO one short of full and 6 cycles), and a reserve of 0 spills into a
full pool. With a reserve of 1 and that invariant taken out, every other property held, so the second entry keeps the
pool from running dry rather than any judging rule.

The cycle model also showed a change of behaviour, 13 cycles after reset: with E+2 held, E+1 loaded just as the timer
expired waits, the skip releases E+2 with two numbers skipped, and E+1 and then E are dropped as late. Run r36's RTL
stored E+1 first and lost nothing. This follows the interface's rules and is listed in the README. No bench case shows
it. ``make model`` took 7 minutes, code generation and compiling included.
On a clean clone of commit 68758e1, alone on the machine, it passed in 25 minutes. In both runs the coverage build of
release 2.1's bench took about 13 minutes, 12.5 of them for one C++ file of 15.5 MB that holds the bench's tasks. The
bench of run r36 gave a file of 10.0 MB in the simulator's own build (``tb/run.sh``); its CI time was not split up.
