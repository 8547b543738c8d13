Release 1.1 ECO on release 1.0's routed database
================================================

Release 1.1 makes the 17 event counters clear on a read (design review item R22). We made the change as a
functional ECO on the routed database of release 1.0, so that every placed cell of r14 keeps its master and
its place. Run r16 is the development of that ECO on the working build: release 1.0 rebuilt with
``make layout`` (final DEF sha256 6fb15f69f87f9889fe28c1fd76c9c096aeb39b10d49382f809f6697dc58bcee2,
identical to r14's), then ``make LEVEL=ocm_eco1 layout`` and ``make LEVEL=ocm_eco1 signoff`` at commit
7552cd6. The base rebuild took 9 minutes and the ECO to GDS 4.8 minutes.

The base has no spare cells, so this is an all-layer ECO: new cells take free sites among the placed ones
and every layer may carry new wires. No cell of the base moves or changes its master.

Cones of the changed registers
------------------------------

The patched copy of the RTL was synthesized by the base's own script. Register and gate names of the two
netlists match only for registers, so the comparison goes by cone. Every register, macro and output port
input is a sink, and its fan-in down to registers, macros and ports is its cone. Only sinks in the changed
module's instance (``u_regs``) and the output ports are compared, since the patch touches nothing else.

::

    modules changed: ocm_regs; instances: u_regs
    sinks: 36368; in the changed modules or at ports: 2489; structurally equal: 1709
    views: 2842 gates of the base, 2924 of the change
    Verdict: NOT-EQUIVALENT (exit 1)
    eco points: 274 sinks differ, none undecided
    sinks changed: 274; new cells: 1222; base gates reused: 62

The equivalence check of the two cone views decides each sink on its own. 274 differ: the 272 data inputs
of the 17 counters (16 bits each) and bits 0 and 1 of the read data register, which carry the new ``ID``.
A structural comparison alone would have marked 14,159 sinks, because synthesis restructured logic far
from the change. The new cones were copied in as 1,222 new cells, with 62 gates of the base reused where a
gate of the same function still drives the same cone, and the sweep then removed the 1,035 gates of the old
cones that had no load left. 1,775 nets changed their pins.

The new synthesis also merged four lane registers that release 1.0 keeps
(``u_ch0.g_one_lane.u_lane.s3_q1[8]``, ``s5_i5[8]``, ``s5_q5[8]``, ``u_ch1.g_one_lane.u_lane.s4_q3[8]``).
These are outside the compared scope, keep their base cones, and the sign-off's equivalence check proves
the final netlist against the patched RTL with them as they are.

ECO goals
---------

The bounds in the sign-off configuration come from these cone figures. They were set after a first layout
attempt (below), whose figures were known at the time.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
     - r16
   * - cells_added
     - 1,650
     - 1,222 cone cells, plus a third for repair buffers and hold cells
     - 1,280
   * - cells_removed
     - 1,035
     - the gates that the sweep removes
     - 1,035
   * - cells_resized
     - 0
     - base cells keep their masters
     - 0
   * - cells_moved
     - 0
     - base cells keep their places
     - 0
   * - nets_rerouted
     - 4,500
     - the 1,775 changed nets, and neighbours that the router rewires to make room, 2.5 times in all
     - 2,969

Layout attempts
---------------

* The layout tool's own netlist update was tried first on the base database with the new netlist. It
  paired no flop by kind, since scan replacement had changed every register's master, and would have
  replaced 16,317 flops (tools/README.rst quotes its log). We dropped it and copy cones by script.
* In the first attempt repair could buffer any net. The frozen check then counted 23 base cells moved,
  because legalizing repair buffers pushed neighbours aside, and about 400 buffers landed far from the
  change, on base nets that the global-route estimate reads slower than the base's extraction. Its figures
  were cells_added 1,594, cells_moved 23 and nets_rerouted 3,642. Base cells are now locked through the
  whole repair, and base nets are ``dont_touch``, so only the changed nets are repaired.
* Repair also removed 27 of the new cells and rebuilt others. The lists of new cells and of nets to route
  are now written after repair, not after the netlist stage.

The flow of r16, per stage:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - netlist
     - 132,423 fill cells removed, 1,222 cells added, 1,035 removed, 1,775 nets touched
   * - placement
     - 1,222 new cells legalized with every base cell locked, no base cell displaced
   * - repair (global-route estimate)
     - before: setup -157.1 ps with 426 failing end points at SS; after: +24.2 ps setup, +12.0 ps hold at
       FF; 85 cells added, 27 of the new ones removed
   * - route
     - 1,833 nets routed again, 0 router violations, 0 antenna violations
   * - finish
     - fill, netlists, parasitics, GDS

The -157 ps before repair are new counter cones whose cells were legalized far apart, with no buffers yet,
timed on global-route estimates.

Sign-off on the working build
-----------------------------

The whole sign-off took 40 minutes while two drc draws shared the machine. It passed 29 checks and failed
``record``, since ``runs/signoff.csv`` had no row for ``ocm_eco1`` yet::

    PASS  frozen       7 of 7 items passed, 368 s
            note: placement: frozen.except allows 1035 changes
    PASS  slack        78 of 78 items passed, 816 s
    PASS  drc          3 of 3 items passed, 1840 s
            note: 73338 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ocm_eco1: run once with --record, and commit it
    SIGNOFF FAIL ocm_eco1 (not signed off): 29 passed; failed: record

The figures were then recorded by a run of the checks that give them (``--only
bench,size,placement,routing,power,slack,exceptions,constrained --record``).

Its mutation check found a survivor that release 1.0's bench kills, mutant 21 (the term
``execute_op[STORE] & ~holds[flow]`` of flow 3's timer restart stuck at 0). The counter poller delayed the
scenario's register writes, which are made while the payload is held, by 12 to 32 cycles, so the reseq
run's timed events on flow 3 no longer met the resequencer's 256-cycle gap-timer tick. The poller now
pauses while the payload is held, and the reseq run fails on that mutant again with release 1.0's message
(``flow 3 seq_number 359 released 145 cycles after payload word 778, window 256 to 608``). The kill still
rests on that cycle alignment, and the same fault on flow 5, which the mutation draw does not hold, survives
the patched bench (not tried on release 1.0's bench).

Limits of the patched testbench, found while writing and running it:

* A read in the same cycle as an event is checked only on ``RD_UNOWNED`` in the ldpc run, where every
  increment is one.
* ``FIFO_DROP`` is checked only as a sum, in the reseq_drops run's accounting.
* The check that a busy counter was read at least twice while it counted depends on the poller's timing.
* Saturation is checked once, after a stream of 65,540 events with no read between.
* A write that changes nothing is checked on ``RD_UNOWNED`` and ``RELEASE_UNOWNED`` only.
* The poller reads nothing while the payload is held, so events in those pauses are counted only by a
  later read (their sums are still checked).

Two own checks failed for make reasons and were fixed: the full-load IR report of the hand-off read the
base's configuration and refused the ECO's DEF, and the hand-off LEF comparison named its input before the
hand-off folder was set. Both pass since (``handoff check: passed``, ``lef PASS: size 312.66 x 208.44 um,
1354 signal and 2 supply pins and 15 blockage shapes on 15 layers as in the reference``). A changed content
stamp then made the netlist stage and all after it run again, and the repair stage wrote the same DEF
(sha256 2376588...).

Before and after
----------------

Slack in ps from the sign-off's own extraction, r14 against r16.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (1.0)
     - r16 (ECO)
   * - setup WNS at SS, func, capture, bist
     - +38.1
     - +38.3
   * - setup WNS at SS, shift
     - +328.3
     - +328.4
   * - hold WNS at FF, every mode
     - +5.3
     - +4.4
   * - cells placed
     - 77,165
     - 77,410
   * - utilization, final
     - 55.38%
     - 55.42%
   * - power at full load
     - 96.70 mW
     - 96.71 mW
   * - static IR, full load, VDD
     - 1.88%
     - 1.88%

The worst hold path is the same as in release 1.0 (``scan_in[12]`` to ``u_reseq.link[118][0]/SI``). Its
launch reference, the ``clk`` arrival that the input delay counts from, moved by about 1 ps on the
extracted clock nets. No end point fails in any mode or corner.

What a metal-only ECO would need
--------------------------------

This change needed 1,222 cells in one place, next to the register file, which no spare-cell budget covers.
For smaller later fixes the base would need spare gates placed before detailed placement, spread over the
logic area at about one per 100 cells (inverters, NAND2, NOR2, AOI22, OAI22, a few flops and clock-gate
cells), with their inputs tied and ``dont_touch`` set on the gates (not on spare flops, which the clock
tree builder then stops at), plus a denser group near ``u_regs``. Release 1.0 has none, so every later
functional change is also an all-layer ECO.
