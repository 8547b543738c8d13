Release 2.1 from a clean clone: every level in one call
=======================================================

Run r33 is the release run of release 2.1 and the first ``make release`` over all five levels in one call. The
repository was cloned at commit 7b21bf8 into an empty folder, with an empty HOME and ``build`` a link to an empty
folder, on the 15-core, 47 GB machine, with no other job of ours beside it except where this record says so.
``make ci`` ran first and then ``make release`` without ``LEVEL``, each under ``/usr/bin/time``.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make ci``
     - 20.7 min (1,245 s), peak 2.3 GB in one process
     - "23 passed, 0 failed"
   * - ``make release``, phase 1: every level's layout to GDS, one at a time
     - 44.9 min (2,695 s), peak 18.66 GB
     - final DEFs below; releases 1.0, 1.1 and 2.0 byte for byte as before
   * - phase 2: whole sign-off of ``ocm_eco1`` (the first to take the sign-off lock)
     - 75.8 min (4,546 s), peak 28.71 GB
     - SIGNOFF PASS, 30 checks, ``frozen`` passing; worst setup +38.3 ps, hold +4.4 ps, as in run r17
   * - own checks, bad cases and hand-off set of ``ocm_eco1``, beside the next sign-off
     - 6.9 min (413 s), peak 1.92 GB
     - exit 0: every check passes, every bad case fails as it must
   * - phase 2: whole sign-off of ``ocm``
     - 82.0 min (4,919 s), peak 28.18 GB
     - SIGNOFF PASS, 29 checks; worst setup +38.1 ps, hold +5.3 ps, as in run r14
   * - own checks of ``ocm``
     - 8.3 min (496 s), peak 1.88 GB
     - exit 0
   * - phase 2: whole sign-off of ``ocm_lanes2``
     - 100.8 min (6,046 s), peak 28.37 GB
     - SIGNOFF PASS, 29 checks; worst setup +48.5 ps, hold +9.3 ps, 4,000 and 1,000 against 3,960 and 990, 0
       ingress stall cycles, as in run r28; the mutants check alone took 73 minutes
   * - own checks of ``ocm_lanes2`` with the lockstep of its surviving mutants
     - 11.2 min (674 s), peak 2.40 GB
     - exit 0
   * - phase 2: whole sign-off of ``ocm_lanes2_spares``
     - started 18:00 UTC
     - stopped by hand at 18:12 UTC, with the whole call (5.3 hours since its start)
Final DEFs
----------

::

    6fb15f69f87f9889fe28c1fd76c9c096aeb39b10d49382f809f6697dc58bcee2  build/ocm/final.def
    a7c30ce054fe3dc56f49b850020e22093380fdedf844f91588c0e87113db45f7  build/ocm_eco1/final.def
    d781c147f08b33b8ee1f34f4cccb94bfdbdd93ed5d3990f4b6de295c015ad006  build/ocm_lanes2/final.def
    105d85f7a8895cb8fd1a27c07459f532e2ad61b5607d414b61b09ada08366856  build/ocm_lanes2_spares/final.def
    c5f93b00326a95a299aca2b6ed286b2553b4db4e099242ca2a9deacef20cb500  build/ocm_lanes2_meco/final.def

The first three are releases 1.0, 1.1 and 2.0 (runs r14, r17, r28). Release 2.1's is the same as run r29 B's.

Layout stages
-------------

Peak resident memory and wall time of the heavy stages in phase 1 (``build/LEVEL/memory/``); every other stage
stayed under 2.1 GB.

.. list-table::
   :header-rows: 1

   * - level
     - timing repair
     - global routing
   * - ``ocm``
     - 16.28 GB, 291 s
     - 17.02 GB, 287 s
   * - ``ocm_eco1``
     - 16.80 GB, 273 s (ECO repair)
     -
   * - ``ocm_lanes2``
     - 17.38 GB, 302 s
     - 18.63 GB, 293 s
   * - ``ocm_lanes2_spares``
     - 17.70 GB, 266 s
     - 18.11 GB, 272 s
   * - ``ocm_lanes2_meco``
     -
     - (routing with the masks held 1.09 GB, 13 s)

The heavy stages took about twice the wall time of the same stages in the rebuild of run r32 (135 to 152 s there)
with the same final DEFs. The cause was not looked into.

Phase 2
-------

Phase 2 runs two levels at a time under ``make -k -j2``, and the sign-off lock keeps one whole sign-off at a time:
``ocm_eco1`` took the lock first, then ``ocm``, then ``ocm_lanes2``, each level's own checks running beside the
next level's sign-off. The whole sign-offs took 76 to 101 minutes, against 53 to 58 minutes for the release
sign-offs of runs r14, r17 and r28, and CI and the heavy layout stages took 1.4 to 2.1 times as long as before too;
the cause was not looked into. The mutants check took 57 to 73 minutes of each, and the sign-offs of ``ocm`` and ``ocm_lanes2`` had one DRC draw on two cores beside them (below). The tail of each run was its timing
audit at SS, one thread per mode for about 30 minutes: with eight jobs the bist mode's audit started only when a
job was free, some 30 minutes after the other three, and ended the run 24 to 36 minutes after them.

At that pace the call needs about 21 + 45 minutes and five sign-offs of 76 to about 100 minutes, near 8.5 hours, more time than
was left for it. It was stopped by hand at 18:12 UTC, during the whole sign-off of ``ocm_lanes2_spares``,
with nothing failed before the stop. Release 2.1 and the rehearsal therefore have no release verdict from this
run, and the call's wall time over every level is not measured. Its memory kept to the plan: the largest peak was a
whole sign-off's 28.7 GB, with one level's own checks at 1.9 GB beside it.

Beside the call
---------------

* 13:57 to 14:05 UTC, beside ``ocm_eco1``'s sign-off: the rehearsal's hand-off timing, SDC read-back and replay and
  the chain report with its bad cases, in a working checkout on copies of this clone's layout files, two jobs (the
  results are in run record r30).
* 16:17 to 17:37 UTC, beside the sign-offs of ``ocm`` and ``ocm_lanes2``: one more DRC draw of the rehearsal
  (``signoff run signoff/ocm_lanes2_meco.toml --only drc --seed 13 -j 2`` on the same copies), peak 3.70 GB, 80
  minutes. It passed (``PASS drc 3 of 3 items passed``, 78,322 markers in the 15 rules that stock blocks break
  too) and judged 141 of the 704 windows, which hold 948.5 um of the rehearsal's 2,174.3 um of changed wire
  (43.6%, ``runs/drc_windows.py --nets``). The folders of the earlier draws of run r30 are not kept, so how much of
  the 15% that they left this draw judged is not known.
