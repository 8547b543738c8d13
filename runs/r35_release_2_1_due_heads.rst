Release 2.1 laid out again: arrivals judged against the due heads, IR alignments stated
======================================================================================

Run r34's resequencer took every arrival ahead of the drains, but judged it against the expected number E, which does
not count the flow's due heads (held entries whose number is E). Two faults followed, design review items S16 and S17:

* With E+2 and E+4 held on channel 0, E+1 from channel 1 made E+2 due, and E+3 from channel 0 three or four cycles
  later was dropped as not after its list's tail. E+4 then left after the gap wait with one number lost.
* While one flow's arrivals came every three cycles its due heads never got a free cycle of the flow. Ten due heads
  and the flow's new frames filled the pool of 256, and a second flow that had to hold a frame skipped its gap at once.

Mend
----

The pick judges an arrival as if its flow's due heads had left (``eco/reseq_due_rtl.patch``, applied after
``eco/reseq_bist_rtl.patch``):

* An arrival to be held while its flow has a due head pops that head, releases it and is stored in the freed entry in
  the same execute, by the path that a skip on a full pool already used (late RAM write, nothing picked in the next
  cycle). The flow's share of the pool does not grow, and each arrival releases one due entry.
* An arrival ahead of E that is not after its list's tail is not picked while its flow has a due head, so the drains
  run first and the arrival is then judged against the new E.
* A skip on a full pool is not picked while any flow has a due head, whose drain frees an entry.

The first version of the wait looked at the due flags alone. The rate comparison below found that a stale copy at the
head of a list hides the due entries behind it: with E = 22782 held on channel 1 behind a stale 22781, 22785 from
channel 1 saw no due head and was dropped as late (seed 4 of the channel traffic). The wait now also holds while the
flow has a stale copy with entries behind it, the condition that an in-order arrival already waited for.

Bench and comparison
--------------------

``eco/reseq_due_bench.patch`` adds six steps to the reseq_drops run (the bench keeps twelve runs). On the RTL of run
r34 each of the first five was run on its own in a work copy:

.. list-table::
   :header-rows: 1

   * - case
     - RTL of run r34
     - this RTL
   * - E, E+2, E+4 on channel 0, E+1 on channel 1, E+3 on channel 0 three cycles after E+1 (24 bytes)
     - released 5000 5001 5002 5004 (1 skipped), ``LATE_DROP`` 1, ``LOST`` 1
     - 5000 to 5004 in order, all counters 0
   * - the same with one idle payload cycle (four cycles)
     - the same loss
     - in order, 0
   * - the same with 32-byte frames (four cycles)
     - the same loss
     - in order, 0
   * - ten due entries of flow A, 257 frames of A behind them, then B's gap
     - 273 of 274, B: 300 302 (1 skipped), ``LATE_DROP`` 1, ``LOST`` 1
     - 274 of 274, 0
   * - the same with 300 frames of A
     - 316 of 317, the same loss
     - 317 of 317, 0
   * - flow 5: E+2 held alone on channel 0, E+1 on channel 1, E+3 on channel 0 in the next payload cycle
     - (added after the sign-off, see below)
     - 7000 to 7003 in order, 0

The earlier cases of the run (chains at 24, 32 and 64 bytes, two flows, full pool at 24 and 32 bytes) print the same
lines as in run r34. They match releases loosely, as the run's drop scenario does, and check order only through the
bench's monitor. The new cases compare every descriptor with the expected list.

``make LEVEL=ocm_lanes2_spares reseq_compare`` gained channel traffic: four flows whose frames go out on both channels
in order per channel, where a channel's second number overtakes its first a quarter of the time and arrives once every
lower number is sent, so it is the flow's next number a few cycles after the frame that made entries due. No number is
missing, ``RESEQ_WAIT`` is 65,535 and ``desc_ready`` stays high. For 20 seeds the releases and counts at a frame every 3
cycles and every 3 to 6 must equal those at 12 to 15, which equal the old resequencer's. On the RTL of run r34 both fast
rates differed for all 20 seeds and five seeds differed at 12 to 15 too. The first version of the mend failed three
seeds (the stale copy above), and this RTL passes all of them, in 71 seconds.

What the mend does not give
---------------------------

An arrival that waits costs the input FIFO three cycles for each due entry drained first. With frames of 24 bytes back
to back and a flow's frames out of order on a channel, the FIFO then fills. In the channel traffic with no copies at
exactly one frame every three cycles, 2 of 40 seeds dropped frames at the FIFO (3 and 2), and the rest none. Run r34's
RTL dropped none there, but dropped the next numbers as late instead. This is listed as open under S16.

Models
------

Both Murphi models follow the new pick: the release of a due head by an arrival that takes its entry (appended, in
place of the popped head, or starting a list), the wait of an arrival below its list's tail, and the skip's wait for a
due head. Each checks two more properties, that a late drop is behind E, held, or below its list's tail and never the
number that follows the due entries, and that a skip on a full pool finds no due head. The cycle model's bound went
from 17 to 19 cycles, so that a sixth arrival can find the pool full while another flow's head is due.

The message model found the stale copy above on its own, before the RTL had the second wait: E = 3 held behind a stale
2 on channel 1, 5 stored on channel 0, and 4 on channel 0 dropped as late. The cycle model cannot reach it, because its
pool of 2 cannot hold the stale copy, E and a later entry on the other channel. Copies without the mend fail: the
message model on case A after 6,103 states, and the cycle model on the skip property (case B) after 192,469 states.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages (2 flows, pool of 3, modulo 8)
     - 138,366
     - 601,821
     - 1 s
     - no error, 9 covers hit
   * - cycles (pool of 2, bound 19, one thread)
     - 2,151,175
     - 25,588,038
     - 219 s
     - no error, 14 covers hit

The verifiers are built with clang where it is installed, about twice as fast as gcc here, which keeps the cycle model
under five minutes.

IR alignments
-------------

The four bump alignments of the IR checks are symmetric about the die's centre lines. The chip can place the array at
any offset with either rail on the lowest-left site, and no run computes the drop there (design review item S18). The
specification, the integration notes and the README now say that the IR figures hold at the four alignments checked
and are not known elsewhere. The shift in both still has the fewest bumps and gave the highest drop of each check.

Sign-off
--------

``make LEVEL=ocm_lanes2_spares signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=8`` at commit 2ed9707 rebuilt the level
from synthesis to GDS in 7.8 minutes on eight threads (final DEF sha256 0b45de458aa9...), and the whole sign-off ended in
SIGNOFF PASS, 28 checks. Every own check passed with its bad case failing except the lockstep of the surviving mutants.
Mutant 15 loads list 10's head word on the falling clock edge. It had matched the true RTL in every run, but where an
arrival takes the entry of the due head that it releases on the same list, the release now leaves with the arrival's
fields. The lockstep's stress case showed it at 599 ns (``desc_data`` true 8042000105580, mutant 8042200105580). The
mutant is not equivalent, so the bench got the flow 5 case above, which kills it (the mutant releases 7000 7001 7003),
and release 2.1's lockstep runs the request mutant alone.

The same command at commit 6979413 kept the layout (the RTL is unchanged, so no stage ran again) and ran the whole
sign-off in 54 minutes at a peak of 31.6 GB::

    PASS  slack        78 of 78 items passed, 1212 s
    PASS  bench        17 of 17 items passed, 1495 s
    PASS  ir           2 of 2 items passed, 1960 s
    PASS  drc          3 of 3 items passed, 2402 s
    PASS  mutants      2 of 2 items passed, 2471 s
            note: survivor 12 (all): ...ocm_bist.sv:178: u_bist.start stuck at 0 as the condition of 'if (start) begin', in the logic of u_bist.first_address
            note: survivor 22 (all): ...ocm_regs.sv:138: '(state == IDLE) & (req_seen != ack_toggle)' stuck at 1, in the logic of u_regs.new_request
    SIGNOFF PASS ocm_lanes2_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check then passed with its bad case failing, in 8 minutes, the lockstep of the request mutant and the
resequencer comparison included.

.. list-table::
   :header-rows: 1

   * - figure
     - run r34
     - this layout
   * - setup slack, worst of func, capture and bist at SS
     - +41.4 ps
     - +21.4 ps
   * - hold slack, worst at FF
     - +6.1 ps
     - +2.7 ps
   * - cells at synthesis, routed
     - 71,663, 87,297
     - 71,808, 87,167
   * - spare cells
     - 680 in 34 clusters, reach 28.74 um
     - 620 in 31 clusters, reach 29.31 um
   * - power at full load (estimate)
     - 97.6 mW
     - 97.8 mW
   * - sign-off IR at 1.0 times, shift in both
     - 1.78% VDD, 1.37% VSS
     - 2.05% VDD, 1.48% VSS
   * - own full-load IR at 1.25 times, four alignments
     - 2.36 to 2.45% VDD, 1.86 to 2.00% VSS
     - 2.59 to 2.82% VDD, 2.01 to 2.32% VSS
   * - own shift IR at 1.25 times, four alignments
     - highest 1.19% VSS
     - 0.80 to 1.00% VDD, 0.62 to 1.20% VSS
   * - clk insertion, register skew
     - 324 ps, 24.3 ps
     - 309 ps, 25.5 ps
   * - SLVT share
     - 2.97%
     - 2.08%
   * - final utilization
     - 55.99%
     - 55.98%

The setup figure fell by 20 ps and the hold figure by 3.4 ps. Both still meet, and their paths were not read further.
The full-load IR at the shift in both rose to 2.82% against 3%, with the worst pin again a port buffer of the
pass-through on the south edge (x 186.8 um, y 1.35 um). Power is the same within 0.2 mW, so the rise is in where the
placement put the cells round that pin, which was not looked into.

DRC: the sign-off's draw and eight more (``--only drc --seed N -j 2``, N = 11 to 18, 33 minutes each, two or four at
a time) passed, none with a marker in a judged rule, and ``runs/drc_windows.py --grid 32 22`` over the nine folders
counts 394 of the 704 windows judged (56.0%). The rest were not judged.

CI
--

``make ci`` in a clean clone of e3d03b3 with an empty HOME failed in the target check of release 2.1's placed layout::

    FAIL chain ends: not driven by their last cell: ['scan_out[1]', 'scan_out[3]']

Placement repair had rebuffered those two paths with CKINVDCx20 cells, which the check's walk from the port back to the
chain's last flop did not take as inverters. Every chain shifts on the final netlist, so the layout was right and the
check was not. The walk now passes clock inverters (commit 2ef630c). A copy of the placed DEF with ``scan_out[1]`` cut
from its net still fails the item, and the check passes on the placed layouts of ``ocm`` and ``ocm_lanes2``.

``make ci`` in a clean clone of 2ef630c with an empty HOME then passed, "21 passed, 0 failed", in 12.7 minutes beside
the whole sign-off.

Not run or open
---------------

* The release call over every level was not made on this layout.
* 310 of the 704 windows were not judged by DRC.
* IR at other offsets of the bump array (S18) and the FIFO's loss with waiting arrivals at the 24-byte rate (S16).
* Mutants 12 and 22 survive. The case that kills mutant 15 covers list 10 alone.
