CI on every level
=================

CI now runs the early sign-off on each level and the two-lane derivative's own checks. Both runs below are
``.ci/run`` on a clean clone, with an empty HOME and no build folder, on the 15 cores of the build machine with
nothing else running.

.. list-table::
   :header-rows: 1

   * - commit
     - what the derivative's branch runs
     - steps
     - time
   * - 380ad82
     - placement, target check and its two bad cases, early sign-off, lock, design, bench
     - 14 passed, 0 failed
     - 10.6 min
   * - 956836b
     - the same, with coverage, mutants and goals
     - 14 passed, 0 failed
     - 13.5 min

The three branches (release 1.0, release 1.1's ECO, the derivative) run side by side after release 1.0's placement,
whose floorplan gives the derivative its pin order. The derivative's branch ends last: its early run takes six and a
half minutes and its mutation check four more. Lines from the second run, the derivative's early run first:

::

    SIGNOFF PARTIAL ocm_eco1 (not signed off): 4 passed; not applicable: placement; ...
    PASS  placement    2 of 2 items passed, 20 s
    PASS  exceptions   3 of 3 items passed, 394 s
    PASS  constrained  33 of 33 items passed, 395 s
    PASS  sdc          40 of 40 items passed, 397 s
    SIGNOFF PARTIAL ocm_lanes2 (not signed off): 5 passed; ...
    PASS  mutants      2 of 2 items passed, 255 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_subcarriers_per_kcycle=4000 bench_lane_occupancy_permille=1000 bench_ingress_stall_cycles=0
    14 passed, 0 failed

The early run of release 1.1's ECO takes the patched copy's synthesized netlist, since CI does not lay out the ECO, so
no taps are judged on it. Release 1.0 and 1.1 were rebuilt to GDS in the working build after the last change to the
shared layout scripts (``make layout``, then ``make LEVEL=ocm_eco1 layout``, 18 minutes), and their final DEFs are the
released ones:

::

    6fb15f69f87f9889fe28c1fd76c9c096aeb39b10d49382f809f6697dc58bcee2  build/ocm/final.def
    a7c30ce054fe3dc56f49b850020e22093380fdedf844f91588c0e87113db45f7  build/ocm_eco1/final.def

The derivative's floorplan and detail placement DEFs of the second CI run are byte for byte those of run r20 C in the
working build (sha256 ffee0c20dbbf... and 0a775bd3c528...), so the placement repeats at eight threads.
