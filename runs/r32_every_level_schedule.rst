Release 2.1: the every-level run
================================

``make release`` over every level, tried on a clean clone of commit 53f2077 after ``make ci`` had passed, was
ended by the kernel's out-of-memory killer. While the whole sign-off of ``ocm`` ran (about 14 GB in the command and
1.9 GB in each timing session), the derivative's timing repair and the ECO's repair ran beside it, and both were
killed (``Killed ... flow/timing_repair.tcl``, ``Killed ... flow/eco_repair.tcl``, peak 15.5 GB in its log). The
sign-off lock serialized only the whole sign-off runs, not the layout stages. In the same call, ``handoff`` at
``ocm`` looked for the shift IR outputs before ``shift_ir`` had written them, since each level's own checks inherit
the job server.

Measured memory
---------------

Every layout stage now writes its peak resident memory and wall time (``flow/peak_memory.py``, the whole process
tree sampled each second) to ``memory/STAGE.txt`` in its build folder, and every whole sign-off and set of own
checks to ``build/memory/``. Stages that end within a second or two are under-sampled, but none of them is near
the heavy ones. Eight threads; the figures of ``ocm``, ``ocm_eco1`` and ``ocm_lanes2`` are from the rebuild of commit
a16de9e, those of the later levels from runs r29 B and r30.

.. list-table::
   :header-rows: 1

   * - level
     - timing repair
     - global routing
     - every other stage
   * - ``ocm``
     - 16.3 GB, 135 s
     - 17.4 GB, 137 s
     - under 1.8 GB, 12 s at most
   * - ``ocm_eco1``
     - 17.0 GB, 145 s (ECO repair)
     -
     - under 0.8 GB
   * - ``ocm_lanes2``
     - 17.2 GB, 151 s
     - 19.1 GB, 152 s
     - under 2.1 GB
   * - ``ocm_lanes2_spares``
     - 17.7 GB, 144 s
     - 17.6 GB, 152 s
     - under 2.1 GB (the spare stage 0.9 GB, 4 s)
   * - ``ocm_lanes2_meco``
     -
     -
     - under 1.1 GB (routing with the masks held, 9 s)

A whole sign-off of release 2.1 on eight jobs peaked at 29.6 GB and took 37 minutes (r29 B, ``-j 8``). Two heavy
layout stages at once would take 38 GB, and one beside a whole sign-off 49 GB, over the machine's 47 GB. Twice in
this work a global routing stage was killed when it ran beside four DRC draws and other sign-off runs, which
confirms the figures.

Schedule
--------

``make signoff`` and ``make release`` without ``LEVEL`` now run in two phases:

* every level's layout to GDS, one at a time, in the order that the databases need (release 1.0's floorplan,
  then release 1.0's layout, release 2.0's floorplan and layouts, the ECO after release 1.0, the rehearsal after
  release 2.1), with release 1.0's and 2.0's abstracts, which later levels' own checks compare against;
* each level's whole sign-off and own checks, two levels in flight, so that one level's own checks run beside the
  next level's sign-off. The lock keeps one whole sign-off at a time, and ``SIGNOFF_JOBS`` is 8 unless given.

The hand-off's shift IR report now depends on the files that ``shift_ir`` writes, through a rule that makes them
by that target, so that the own checks give the same result at any ``-j``.

Open
----

The one call over all five levels was not run in this work. Its first try, run r33 at commit 7b21bf8, kept to the
schedule with no memory fault: the layouts peaked at 18.66 GB, each whole sign-off at 28.2 to 28.7 GB, and a level's
own checks beside the next sign-off at 1.9 GB. The estimate above was short. There the same steps took 1.4 to 2.1
times as long as in the runs the estimate came from: whole sign-offs under the release bars 76 to 101 minutes (53 to
58 in runs r14, r17 and r28), CI 20.7 minutes (12.5 in run r30), timing repair and global routing 266 to 302 seconds
(135 to 152 above); the cause was not looked into. At that pace the call comes to about 8.5 hours, and it was
stopped before its end (run record r33).

The tail of each sign-off is its timing audit at SS, one thread per mode for about 30 minutes. With eight jobs
the bist mode's audit waited for a free job and started some 30 minutes after the other three, which made it the
last step of the run. More jobs for the whole sign-off would start all four together; the memory that takes was
not measured.
