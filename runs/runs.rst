Runs
====

One line per run that reached a stage. Slack is the worst over the at-speed modes (func, capture,
bist) at the slow corner, hold the worst over all modes at the fast corner. Area is the cells'
area with taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - r01 first synthesis, LANES = 1
     - 5fd64e2
     - synthesis
     - -91 (estimate)
     - 
     - 
     - 
     - 
     - 32,176
     - 63,374
   * - r01 first synthesis, LANES = 2
     - 5fd64e2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 33,062
     - 70,216
   * - r03 first placement
     - 27673b8
     - detail placement
     - +35.8
     - 0
     - not repaired
     - not routed
     - 
     - 34,524
     - 67,800
   * - r04 first route
     - fe34589
     - routed, GDS
     - +58.5 (flow)
     - 0
     - +12.0 (flow)
     - 0
     - 0 (router)
     - 35,380
     - 77,239
   * - r05 first whole sign-off
     - fe34589
     - sign-off
     - +60.3
     - 0
     - +9.3
     - 0
     - 1,679 (grid vias)
     - 35,380
     - 77,239
   * - r06 grid in one pass, M7 straps at 16 um
     - fa001dd
     - routed, sign-off IR only
     - +26.0 (flow)
     - 0
     - +12.0 (flow)
     - 0
     - not run
     - 35,491
     - 78,543
   * - r07 M7 straps at 8 um, whole sign-off
     - 595754f
     - sign-off
     - +38.1
     - 0
     - +5.3
     - 0
     - 0 (judged classes)
     - 35,350
     - 77,165
   * - r08 whole sign-off, pending list removed
     - 3131029
     - sign-off, SIGNOFF PASS
     - +38.1
     - 0
     - +5.3
     - 0
     - 0 (judged classes)
     - 35,350
     - 77,165
   * - r10 clean rebuild, make signoff
     - 3bbac91
     - sign-off and own checks, SIGNOFF PASS
     - +38.1
     - 0
     - +5.3
     - 0
     - 0 (judged classes)
     - 35,350
     - 77,165
   * - r11 whole sign-off under the release bars
     - 99c3f47
     - sign-off, SIGNOFF FAIL (a bench draft edited during the run)
     - +38.1
     - 0
     - +5.3
     - 0
     - 0 (judged classes)
     - 35,350
     - 77,165
   * - r12 bench and goals on the committed bench
     - e5bd578
     - bench (partial run)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r13 drc on four more draws of windows (seeds 11 to 14)
     - 99c3f47
     - drc (partial runs)
     - 
     - 
     - 
     - 
     - 0 (judged classes), 317 of 672 windows over five draws
     - 
     - 
   * - r14 release 1.0, clean clone, make ci and make release
     - 38d5654
     - sign-off under the release bars and own checks, SIGNOFF PASS
     - +38.1
     - 0
     - +5.3
     - 0
     - 0 (judged classes)
     - 35,350
     - 77,165
   * - r15 drc on four more draws of windows (seeds 15 to 18)
     - 843cce0
     - drc (partial runs)
     - 
     - 
     - 
     - 
     - 0 (judged classes), 369 of 672 windows over nine draws
     - 
     - 
   * - r16 release 1.1 ECO on the working build, whole sign-off
     - 7552cd6
     - sign-off and own checks, SIGNOFF FAIL (no recorded figures for the level yet)
     - +38.3
     - 0
     - +4.4
     - 0
     - 0 (judged classes)
     - 35,373
     - 77,410
   * - r17 release 1.1, clean clone, make ci and make eco_release
     - 9064423
     - ECO sign-off under the release bars and own checks, SIGNOFF PASS
     - +38.3
     - 0
     - +4.4
     - 0
     - 0 (judged classes)
     - 35,373
     - 77,410
   * - r18 drc of release 1.1 on nine more draws of windows (seeds 11 to 16, 18 to 20)
     - 7552cd6 to 9064423
     - drc (partial runs)
     - 
     - 
     - 
     - 
     - 0 (judged classes), 33 of the 35 windows with new cells judged over ten draws
     - 
     - 
   * - r19 derivative ocm_lanes2, first synthesis and outline
     - 68b1adf
     - synthesis, floorplan
     - -53 (estimate)
     - 
     - 
     - 
     - 
     - 33,025
     - 69,919
   * - r20 A derivative, first placement
     - working tree before 68b1adf
     - global route, stopped on 1 gcell
     - +32.2 (after repair, flow)
     - 0
     - +12.0 (flow)
     - 1
     - not routed
     - 36,283
     - 83,971
   * - r20 B derivative, routability-driven placement
     - working tree before 68b1adf
     - global route with repair
     - +26.3 (flow)
     - 0
     - +12.0 (flow)
     - 0
     - not routed
     - 36,225
     - 83,273
   * - r20 C derivative at its RTL freeze
     - 68b1adf
     - global route with repair
     - +24.3 (flow)
     - 0
     - +12.0 (flow)
     - 0
     - not routed
     - 36,557
     - 86,969
   * - r21 CI on every level, clean clone
     - 956836b
     - placement of ocm and ocm_lanes2, early sign-off of all three levels
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r22 derivative, first detailed route
     - 5f2c022
     - routed, GDS; sign-off timing, electrical and layout checks
     - +40.6
     - 0
     - +6.2
     - 0
     - 0 (router); 2 ports without a buffer
     - 36,515 (global route)
     - 86,059 (global route)
   * - r23 derivative, port buffers held
     - bda1806
     - routed, GDS
     - +52.0 (flow, global route)
     - 0
     - +12.0 (flow)
     - 0
     - 0 (router)
     - 36,523 (global route)
     - 86,062
   * - r24 derivative, whole sign-off and own checks
     - bda1806 to 5799c19
     - sign-off, own checks, hand-off set
     - +64.5
     - 0
     - +9.1
     - 0
     - 0 (four draws, 313 of 704 windows)
     - 36,245 (cells 13,135 and macros 23,110)
     - 86,062
   * - r25 derivative, pins in release 1.0's order across layers
     - 1188c22
     - routed, GDS; whole sign-off stopped after slew and crossings failed
     - +36.3 (flow, global route); slack check passed
     - 0
     - +12.0 (flow)
     - 0
     - 0 (router); 51 slew items on the scan enable tree
     - 36,438 (global route)
     - 85,579 (global route)
   * - r26 derivative, scan enable tree repaired: release layout
     - 35cff41, 534a4c7
     - sign-off (SIGNOFF PASS with --record), own checks, hand-off set
     - +48.5
     - 0
     - +9.3
     - 0
     - 0 (default draw)
     - 36,164 (cells 13,054 and macros 23,110)
     - 85,654
   * - r27 derivative, DRC over nine draws
     - 534a4c7
     - DRC on r26's layout
     - 
     - 
     - 
     - 
     - 0 in judged rules; 382 of 704 windows judged (54.3%)
     - 
     - 
   * - r28 release 2.0 from a clean clone
     - 534a4c7
     - CI, layout and release sign-off of ocm_lanes2 and ocm; release 1.1 rebuilt
     - +48.5
     - 0
     - +9.3
     - 0
     - 0 (default draw)
     - 36,164
     - 85,654
   * - r29 A release 2.1, spares after the clock tree
     - 0d3785c
     - whole sign-off, every check but record passing; own spare check failed on reach (31.67 um)
     - 
     - 
     - 
     - 0
     - 0 (default draw)
     - 36,424 (global route)
     - 84,900 (global route)
   * - r29 B release 2.1, spares after timing repair
     - e661fbe
     - whole sign-off with --record, SIGNOFF PASS; every own check passing
     - +39.6
     - 0
     - +9.3
     - 0
     - 0 (default draw)
     - 36,421 (global route)
     - 84,945
   * - r31 release 2.1, eight more DRC draws
     - e661fbe
     - drc only, seeds 11 to 18
     - 
     - 
     - 
     - 
     - 0 in judged rules; 389 of 704 windows judged (55.3%)
     - 
     - 
   * - r30 metal rehearsal on release 2.1
     - 008ed26
     - metal-only ECO to GDS and the level's whole sign-off with --record
     - +38.0
     - 0
     - +9.4
     - 0
     - see r30
     - 36,421 (release 2.1's cells, 54 spares wired)
     - 84,945
   * - r32 every-level schedule
     - a16de9e
     - rebuild of release 1.0, 1.1 and 2.0 layouts with stage memory; final DEFs unchanged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r33 release 2.1 from a clean clone, every level in one call
     - 7b21bf8
     - make ci, layouts of all five levels, SIGNOFF PASS at ocm_eco1, ocm and ocm_lanes2 with own checks; stopped
       during ocm_lanes2_spares's sign-off
     - +48.5 (ocm_lanes2)
     - 0
     - +9.3 (ocm_lanes2)
     - 0
     - 0 (default draws); one more draw of the rehearsal, seed 13
     - 
     - 
   * - r34 release 2.1 laid out again: input rate, BIST status and mask, IR alignment
     - 638a855
     - layout from synthesis, whole sign-off with --record SIGNOFF PASS, own checks; earlier layouts at ec6d559
       (record failed), f7eb957 (hold -1.8 ps) and ff2972e (overflow at a hold margin of 18 ps)
     - +41.4
     - 0
     - +6.1
     - 0
     - 0 (four draws, 313 of 704 windows)
     - 13,287
     - 87,297
   * - r35 release 2.1 laid out again: arrivals judged against the due heads, IR alignments stated
     - 2ed9707 (layout), 6979413 (bench)
     - layout from synthesis, whole sign-off with --record SIGNOFF PASS at both commits, own checks; at 2ed9707 the
       lockstep of mutant 15 failed, at 6979413 every own check passed
     - +21.4
     - 0
     - +2.7
     - 0
     - 0 (nine draws, 394 of 704 windows)
     - 13,283
     - 87,167
   * - r36 release 2.1 laid out again: arrivals behind a waiting one spilled to the pool
     - 3e7f5b5 (layout), 77858d5 (sign-off)
     - layout from synthesis, whole sign-off with --record SIGNOFF PASS, every own check passing
     - +51.1
     - 0
     - +9.8
     - 0
     - 0 (nine draws, 379 of 704 windows)
     - 13,467
     - 89,126
   * - r37 release 2.1 laid out again: spill reserve and timer skip
     - f30e6d7 (layout), a4bd93f (sign-off)
     - layout from synthesis, whole sign-off with --record SIGNOFF PASS, every own check passing
     - +37.5
     - 0
     - +9.1
     - 0
     - 0 (nine draws, 394 of 704 windows)
     - 13,385
     - 88,234
