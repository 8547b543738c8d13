Release 2.1 laid out again: input rate, BIST status and mask, IR alignment
==========================================================================

Release 2.1's first layout (runs r29 B and r33) had four faults that no earlier check had caught: the resequencer's
input FIFO dropped frames at rates the interface allows, a BIST status capture just after a core reset could read a
passing run, the BIST mask crossing was waived as static while the mask acted during a run, and static IR was judged
only with the bump array centred on the die. Each is mended at its cause, and the level was laid out again from
synthesis at commit ec6d559 in the working build. Design review items S10 to S14 list them.

Resequencer input rate
----------------------

The arrival register served every flow and was picked only when no flow had a drain to do and its own flow had no
due head or stale copy. A flow is locked for two cycles after it executes, so a chain of K due entries held the arrival
for about 3K cycles, and a skip on a full pool took two executions of the flow, each followed by the lock. The
interface's rate of one arrival every three cycles did not hold.

The arrival now goes ahead of every drain. A copy of a held E is dropped as late at once, a stale copy is never due and
does not bound arrivals on its list, and a skip on a full pool pops the lowest head and stores the arrival in the
popped entry in one execute, with the RAM write a cycle later. The flags take a refilled head from the RAM output, so
the two-cycle lock is enough after a pop. The first version of the fix still let a drain lock the flow of an arrival
being loaded, which cost that arrival a cycle: two interleaved flows at one frame every three cycles dropped 12 frames
(item S14). A drain is now not picked for that flow.

The bench's cases send one codeword's payload with a word every cycle, ``RESEQ_WAIT`` = 65,535. On release 2.1's first
RTL each was run as a bench run of its own in a work copy; in the committed bench they are steps of the reseq_drops run.

.. list-table::
   :header-rows: 1

   * - case
     - first RTL
     - mended RTL
   * - chain of 29 held, 24-byte frames, 131 frames
     - ``FIFO_DROP`` 23, 48 released
     - 0, 131 released, ``LATE_DROP`` and ``LOST`` 0
   * - chain of 48 held, 32-byte frames, 150 frames
     - 32, 67 released
     - 0, 150 released
   * - chain of 247 held, 64-byte frames, 349 frames
     - 83, 266 released
     - 0, 349 released
   * - the 24-byte chain with a second flow in order after every frame, 262 frames
     - 22, 79 released
     - 0, 262 released
   * - full pool, then 100 frames of 24 bytes
     - 41 of the burst dropped
     - 0; 101 released with ``LOST`` 100, then all 1,099 in order once the missing numbers follow
   * - full pool, then 100 frames of 32 bytes
     - 27
     - 0

``make LEVEL=ocm_lanes2_spares reseq_compare`` runs the resequencer alone. The same chain and full-pool cases at a
frame every 3, 4 and 8 cycles give no FIFO drop, against 23, 13 and 0 (chain) and 41, 27 and 0 (full pool) on the
resequencer of releases 1.0 to 2.0, which ``reseq_compare_bad`` runs and must see fail. Random traffic of four flows
and unsequenced frames on both channels (in order, ahead, copies and late numbers), 3,000 frames at one every 12 to
15 cycles with the output ready 70% of the time, gives the same releases, skipped fields and counts as the old
resequencer for six seeds at ``RESEQ_WAIT`` 1 and 65,535. At one frame every 3 to 6 cycles, six seeds give no FIFO
drop and no release out of order.

While one flow's arrivals come every three cycles its due entries now stay held until the arrivals pause or the pool is
full, where each arrival then releases the lowest held entry. The interface says so. No case measures that latency.

BIST status after a core reset
------------------------------

The core reset cleared done and the results in the same ``clk`` cycle, while done reaches ``tck`` through two flops.
A capture 12 ns after ``rst_n`` fell read done with the fail fields cleared, a passing run, and so did every capture
from 2 to 40 ns after the fall at a ``tck`` of 20 ns. The results now hold through a core reset and until the next
start, and the TAP takes them only while its synchronized done is set. The crossing entry is scheme qualified, and its
reason names the core reset. The bist_fault run seeds every macro (stuck bit 100 at words 77 + m and 200 + m), runs
macro 2 alone, pulses ``rst_n`` and captures BIST_STATUS 12, 2, 30 and 70 ns after the fall at 20 ns and at the same
fractions of 28 ns. Each capture reads the whole status or 0, and the scan after it reads 0.

BIST mask
---------

The mask is now taken when a run starts. The first version sampled ``u_tap.mask_q`` at the start, qualified by the
synchronized enable, and the crossings check failed it in mode bist: there the constraints hold BIST enable at 1, so
the enable's synchronizer carries no crossing and qualifies nothing. The mask now crosses through synchronizers of its
own (``u_bist_mask_sync``), and the start comes a cycle after the enable is seen, so every bit written with the enable
has passed its synchronizer. A run starts and ends a ``clk`` cycle later than before: running on the fourth ``clk``
edge after the ``tck`` edge that leaves Update-DR and done on the 2,570th (2,569.37 ns in the bench's clock phases,
measured with a probe of the controller's flags in the tap and bist_fault runs, the same for every mask). The bist_fault
run widens the mask to the faulty macro during a run and narrows it during another, and each run keeps the mask it
started with.

IR at four bump alignments
--------------------------

The power grid stage writes feed points for the 50 um array centred on the die and shifted by half a pitch in x, in y
and in both. Measured on the first layout of the same RTL (before the mends), at 1.25 times the load against 3%:

.. list-table::
   :header-rows: 1

   * - alignment
     - sites (VDD / VSS)
     - full load, VDD / VSS
     - with M8 straps 1.8 um every 6 um
     - scan shift, VDD / VSS
     - with the M8 change
   * - centred
     - 7 x 5 (18 / 17)
     - 2.66 / 2.26
     - 2.49 / 2.16
     - 0.82 / 0.88
     - 0.74 / 0.58
   * - shift in x
     - 6 x 5 (15 / 15)
     - 2.86 / 1.96
     - 2.66 / 1.93
     - 1.01 / 0.88
     - 0.99 / 0.68
   * - shift in y
     - 7 x 4 (14 / 14)
     - 2.76 / 2.33
     - 2.57 / 2.23
     - 1.04 / 1.06
     - 0.95 / 0.77
   * - shift in both
     - 6 x 4 (12 / 12)
     - 2.94 / 2.16
     - 2.70 / 2.11
     - 0.92 / 1.67
     - 0.80 / 1.20

The worst pin at every alignment is a port buffer of the pass-through on the south edge (x 186 um, y 1.4 um). With the
resistance of M8 and M9 set near zero its drop fell from 2.94% to 2.46%, with M7's to 1.90% and with M1 and M2's to
0.70%, so most of it is local, and the part that moves with the alignment is the mesh. The M8 change was judged by
running the power grid stage again on a copy of the final database with its supply wires removed, which with the old
settings rebuilt the same supply wires and figures. M9 keeps release 2.0's straps, which are the abstract's supply pins.
The checkerboard's other phase (VDD and VSS swapped) read at most 2.87% and is not checked. The full-load figures of
this table come from the own check, which replaces the SRAMs' model power with the specification's figure; the
sign-off's check adds it and uses other layer resistances.

Layouts and sign-off
--------------------

Each layout ran ``make LEVEL=ocm_lanes2_spares signoff`` in the working build, from synthesis of the patched copy
to GDS in 8 to 10 minutes on eight threads, and then the whole sign-off on eight jobs.

.. list-table::
   :header-rows: 1

   * - commit
     - what changed
     - sign-off
   * - ec6d559
     - the mends of S10 to S14 and S13's grid
     - 28 checks passed and ``record`` failed, as the design had moved from run r29 B's figures (synthesis 71,362
       cells against 69,920, cell area 13,339 against 13,032 um2, 1,228 excepted end points against 1,350). Setup
       +37.7 ps, hold +9.1 ps, 97.8 mW. The own checks were stopped partway, all passing that had run.
   * - f7eb957
     - an in-order arrival waits for a stale copy with entries behind it (found by the cycle-level model)
     - stopped after ``slack`` failed: hold at FF -1.8 ps from ``scan_in[10]`` to the first flop of its chain, whose
       clock comes late through the clock gate of ``u_reseq.g_list[14]``. Detailed routing and extraction had taken
       14 ps of the 12 ps margin that repair left.
   * - ff2972e
     - hold margin 18 ps for this level
     - not reached: global routing overflowed two gcells at (66.1, 116.3) um, 108% of what detailed routing can fill,
       after timing repair's extra hold buffers
   * - ff2972e with margins of 16 ps and 14 ps (the second in a scratch checkout)
     - trial layouts, ``--only slack``
     - the same path missed by 0.55 ps and 1.36 ps at FF, every other end point met; setup +30.6 and +31.0 ps. A wider
       margin did not fix the path. Why the repair's estimate and the extracted timing differ so much on it was not
       looked into further.
   * - 638a855
     - margin back to 12 ps; the global route stage puts a BUFx2 in front of that flop's SI pin, a setting of this
       level alone
     - see below

The sign-off of 638a855
~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=ocm_lanes2_spares signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=8`` rebuilt the level from synthesis
(final DEF sha256 71645f4498f6...) and ran the whole sign-off in 57 minutes at a peak of 29.9 GB::

    PASS  crossings    16 of 16 items passed, 325 s
    PASS  slack        78 of 78 items passed, 1235 s
    PASS  ir           2 of 2 items passed, 1560 s
    PASS  bench        17 of 17 items passed, 1787 s
    PASS  gatesim      24 of 24 items passed, 1826 s
    PASS  drc          3 of 3 items passed, 2391 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2476 s
            note: survivor 12 (all): ...ocm_bist.sv:178: u_bist.start stuck at 0 as the condition of 'if (start) begin', in the logic of u_bist.first_address
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ocm_lanes2_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (run r29 B)
     - this layout
   * - setup slack, worst of func, capture and bist at SS
     - +39.6 ps
     - +41.4 ps
   * - hold slack, worst at FF
     - +9.3 ps
     - +6.1 ps
   * - cells at synthesis, routed
     - 69,920, 84,945
     - 71,663, 87,297
   * - cell area
     - 13,032 um2
     - 13,287 um2
   * - spare cells
     - 660 in 33 clusters
     - 680 in 34 clusters, farthest register 28.74 um
   * - power at full load, typical
     - 97.5 mW
     - 97.6 mW
   * - static IR, full load at 1.0 times (limit 2.4%)
     - VDD 2.02%, VSS 1.66%, centred array
     - VDD 1.78%, VSS 1.37%, array shifted in x and y
   * - scan chains
     - 1,075 or 1,076
     - 1,080 or 1,081
   * - clk tree, own check
     - 332 ps insertion, 22.5 ps skew
     - 324 ps, 24.3 ps

The own checks ran after it in 16.5 minutes at a peak of 18.7 GB, the layout of release 2.0 that the abstract check
compares against included, and all passed with each bad case failing: the release 2.0 set (scan shift through all 16 chains, BIST on the final netlist, the four-state reset, SLVT share, utilization, clock skew, static IR in shift at four alignments, the hand-off set), the lockstep of the surviving mutants, the spare, revision trace, revision force and abstract checks, the full-load IR at four alignments and the resequencer comparison, each with its bad case failing.

The own shift IR check at 1.25 times (77.5 mW) at each alignment, VDD / VSS: centred 0.74 / 0.59%, shift in x 0.98 /
0.68%, shift in y 0.94 / 0.79%, shift in both 0.91 / 1.19%. With one bump a rail at the centred alignment it failed at
10.43% as it must. At full load, on the sign-off's power: centred 2.36 / 1.96%,
shift in x 2.42 / 1.86%, shift in y 2.40 / 2.00%, shift in both 2.45 / 1.96%; with one bump a rail at the centred
alignment 10.36%. The sign-off's own IR check at the shift in both gave 1.78% VDD and 1.37% VSS at 1.0 times against
2.4%.


Models
------

Both Murphi models were brought to the final RTL and ``make model`` passed (5 minutes 30 seconds): the message model
over its whole space (149,118 states, every cover hit) and the cycle model to 17 cycles after reset on one thread
(1,427,185 states, all nine covers hit). On the way they found two faults in intermediate versions of the RTL, both
mended before the layout of 638a855: a skip on a full pool that stored an arrival equal to the head it released, and an
in-order arrival that moved E past a stale copy with an entry behind it, which the gap timer then released a second
time. Copies of the models without either mend fail (``stored entry is behind``, ``release moves E past a held entry``,
``lists sorted and ahead of the expected number``). The models count modulo 8 with a pool of 2, a FIFO of one entry and
an output queue of 3, and leave out the table-write lock and the timer's late reload.

Not run or open
---------------

* DRC on the new layout: the sign-off's draw and three more (``--only drc --seed N -j 2``, N = 11 to 13, 38 to 40
  minutes each, three at a time) passed, none with a marker in a judged rule, and ``runs/drc_windows.py --grid 32 22``
  over the four folders counts 313 of the 704 windows judged (44.5%). The rest were not judged; the nine draws of run
  r31 were on the first layout.
* No release call over every level was made on the new layout.
* The latency of due entries held while one flow's arrivals come every three cycles is not measured.
* Mutant 12 (the start's clear of ``first_address`` stuck off) survives and shows at no port, since the TAP shows the
  results only with done and the run's end writes them again.
* ``make ci`` in clean clones with an empty HOME passed at ec6d559 (14.4 minutes, beside a whole sign-off) and at
  e5b96ec (12.0 minutes, beside the DRC draws), "21 passed, 0 failed".
