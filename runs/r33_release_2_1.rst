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
   * - ``make release``, phase 2: whole sign-off of ``ocm_eco1`` under the release bars (the first to take the
       sign-off lock)
     - 75 min (13:41 to 14:56 UTC)
     - SIGNOFF PASS, ``frozen`` passing; the longest checks were mutants (58 min), clocks, sdc and constrained (75
       min each, waiting on a single-threaded timing audit at its end)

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

The other four whole sign-offs and every level's own checks had not ended when this part of the record was
written; the rest of the record follows the call's end.

Beside the call
---------------

From 13:57 to 14:05 UTC, while ``ocm_eco1``'s sign-off ran, the rehearsal's hand-off timing, SDC read-back and replay
and the chain report with its bad cases ran in a working checkout on copies of this clone's layout files, with two
jobs (run record r30 gives the results). Nothing else of ours ran beside the call.
