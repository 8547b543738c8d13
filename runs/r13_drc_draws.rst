DRC over several draws of windows
=================================

The sign-off's drc check runs the kit's deck on a draw of 10 um windows, 135 of the die's 672 (a fifth),
and ``--seed`` draws others. Run r13 ran the check four more times on the same routed layout as r08,
r10 and r11 (final DEF identical byte for byte), each with its own output folder, side by side on three
cores each (``signoff run signoff/ocm.toml --only drc --seed N -j 3``, N = 11 to 14, commit 99c3f47).
Each took about an hour, most of it while other runs shared the machine.

::

    seed 11  PASS  drc  3 of 3 items passed, 3679 s
               note: 74274 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 12  PASS  drc  3 of 3 items passed, 3605 s
               note: 74106 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 13  PASS  drc  3 of 3 items passed, 3724 s
               note: 76408 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 14  PASS  drc  3 of 3 items passed, 3626 s
               note: 75942 markers lie in 15 rules that stock blocks break too, and are not judged

No draw found a marker in a judged rule, so nothing in the flow was changed and the layout and the
whole sign-off were not redone for DRC.

Windows judged
--------------

``runs/drc_windows.py`` reads the window files that each run leaves in its ``drc/`` folder and names
the tile of the 32 x 21 grid that each window covers (a window file holds every cell and wire that
touches the window, so the window is the tile that the most shapes touch). It generated the table and
map below from the folders of r11 (the default draw) and of the four seeds.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not judged by an earlier draw
     - union
   * - r11, default
     - 135
     - 135
     - 135 (20.1%)
   * - seed 11
     - 135
     - 81
     - 216 (32.1%)
   * - seed 12
     - 135
     - 47
     - 263 (39.1%)
   * - seed 13
     - 135
     - 27
     - 290 (43.2%)
   * - seed 14
     - 135
     - 27
     - 317 (47.2%)

The five draws together judged 317 of the 672 windows, 47.2% of the die. They overlap far more than
independent uniform draws would, which would add about 108, 86, 69 and 55 new windows, so the draw
favours some windows. We did not read how the command draws. The map shows what stays unjudged: most of
the east third of the die (x above 235 um, the east end of the logic area with the reorder RAM, APB and
TAP) and much of the west table field. The windows over the thirteen macros,
which are black boxes here, hold only our wires above them.

The output of ``runs/drc_windows.py``, with each draw's tiles (column,row) and the map of the union
(``#`` judged, north at the top):

::

    r11_release: 135 windows, 135 tiles, 135 not judged before, union 135 of 672 (20.1%)
      0,11 0,14 0,18 2,7 2,9 2,10 3,3 3,9 3,10 3,11 4,11 6,8 6,10 6,11 7,1 7,8 7,10 7,11 8,4 8,6 8,18 9,10
      9,20 10,9 10,10 10,11 10,12 10,17 10,18 10,19 11,6 11,7 11,10 11,11 11,12 11,16 11,17 11,19 12,5
      12,6 12,8 12,12 12,15 12,16 12,17 13,6 13,12 13,13 13,15 13,18 13,20 14,4 14,5 14,7 14,9 14,11 14,19
      15,4 15,5 15,6 15,9 16,4 16,5 16,6 16,10 16,11 16,15 17,2 17,3 17,5 17,6 17,8 17,11 17,12 17,17
      17,18 17,20 18,0 18,1 18,3 18,4 18,5 18,6 18,8 18,10 18,11 19,0 19,1 19,3 19,4 19,5 19,6 19,9 19,10
      19,11 19,12 20,5 20,6 20,9 20,11 21,2 21,3 21,5 21,6 21,7 21,8 21,13 21,15 22,3 22,6 22,7 22,12
      22,14 22,18 23,2 23,4 23,5 23,6 23,12 23,16 24,5 24,15 25,5 25,6 25,7 26,6 26,17 26,19 27,4 27,7
      27,19 28,0 28,17 29,5 29,6
    r13_drc_seed11: 135 windows, 135 tiles, 81 not judged before, union 216 of 672 (32.1%)
      0,8 0,9 0,12 0,15 1,9 1,10 2,9 3,12 3,13 3,14 3,19 4,0 4,15 5,9 5,10 6,11 7,2 7,3 7,5 7,9 7,10 7,11
      7,19 8,0 8,1 8,7 8,8 8,11 8,20 9,10 9,11 10,10 10,11 10,17 10,18 11,7 11,10 11,11 11,12 11,18 11,19
      12,6 12,7 12,8 12,9 12,10 12,19 12,20 13,7 13,10 13,18 14,4 14,5 14,6 14,7 14,8 14,20 15,5 15,9
      15,10 16,1 16,2 16,3 16,5 16,8 17,3 17,4 17,5 17,6 17,9 17,13 17,19 17,20 18,0 18,1 18,2 18,3 18,4
      18,5 18,11 19,1 19,4 19,5 19,6 19,7 20,2 20,3 20,4 20,6 20,7 20,8 20,9 20,11 21,0 21,1 21,2 21,4
      21,6 21,7 21,11 21,15 21,16 22,0 22,4 22,5 22,6 22,8 22,13 22,15 22,16 22,17 22,18 22,19 23,1 23,2
      23,3 23,5 23,6 23,10 23,12 23,17 23,18 23,19 24,4 24,6 25,4 25,5 25,7 26,7 27,7 27,19 27,20 28,4
      31,5 31,11
    r13_drc_seed12: 135 windows, 135 tiles, 47 not judged before, union 263 of 672 (39.1%)
      0,9 0,10 0,12 0,19 1,10 1,11 2,0 3,0 3,1 3,9 3,12 4,11 4,20 5,11 5,13 6,11 6,19 7,0 7,1 7,11 7,19
      8,2 8,4 8,9 8,10 8,15 9,11 10,6 10,12 10,15 10,16 10,17 10,18 10,19 11,7 11,12 11,13 11,16 11,17
      11,19 12,6 12,8 12,9 12,13 12,15 12,16 12,17 12,18 12,20 13,6 13,7 13,10 13,13 14,8 14,9 14,12 15,5
      15,9 15,10 15,11 16,1 16,3 16,4 16,7 16,9 16,10 16,14 16,19 17,3 17,4 17,5 17,8 17,10 17,13 17,16
      17,18 17,19 18,0 18,2 18,4 18,5 18,6 18,9 18,11 19,1 19,3 19,6 19,7 19,8 19,11 20,1 20,4 20,6 20,7
      20,10 21,1 21,4 21,5 21,6 21,7 21,18 21,19 22,0 22,1 22,2 22,5 22,6 22,13 22,14 22,15 22,18 22,19
      23,4 23,5 23,6 23,9 23,12 23,15 23,16 23,19 23,20 24,4 24,5 24,6 24,7 25,4 25,6 25,17 26,5 26,10
      26,15 27,7 27,13 27,20 31,7
    r13_drc_seed13: 135 windows, 135 tiles, 27 not judged before, union 290 of 672 (43.2%)
      0,9 0,10 0,11 0,13 0,14 0,15 1,10 1,11 2,6 2,10 3,1 3,4 3,5 3,9 3,10 3,11 3,13 3,18 3,20 4,11 5,9
      5,11 6,0 6,9 6,10 7,0 7,1 7,4 7,11 8,3 8,9 8,11 9,0 9,10 10,10 10,15 11,10 11,15 11,16 11,17 12,9
      12,10 12,14 12,16 12,18 12,19 12,20 13,5 13,7 13,11 14,5 14,7 14,9 14,11 15,4 15,5 15,6 15,8 15,9
      15,10 16,1 16,3 16,6 16,11 16,20 17,0 17,2 17,3 17,4 17,5 17,10 17,12 17,13 17,14 17,15 18,1 18,3
      18,5 18,6 18,8 18,9 18,10 18,11 19,2 19,3 19,5 19,6 19,8 19,10 19,11 19,13 20,0 20,2 20,4 20,5 20,9
      20,10 20,12 21,0 21,3 21,4 21,5 21,7 21,14 22,0 22,1 22,2 22,4 22,8 22,13 22,14 22,15 22,16 22,17
      22,18 22,19 23,2 23,3 23,4 23,5 23,6 23,12 23,15 23,17 23,18 23,19 23,20 24,4 24,5 24,6 24,8 26,6
      27,7 27,19 28,6
    r13_drc_seed14: 135 windows, 135 tiles, 27 not judged before, union 317 of 672 (47.2%)
      0,9 1,11 2,9 2,10 2,11 3,9 3,10 3,12 3,13 3,14 3,20 4,2 4,5 5,0 5,11 6,0 6,6 6,7 6,10 6,11 7,0 7,1
      7,2 7,5 7,8 7,9 7,11 7,20 8,0 8,12 8,13 10,8 10,9 10,11 10,16 11,7 11,11 11,12 11,15 11,20 12,7 12,8
      12,10 12,15 12,16 12,20 13,5 13,6 13,7 13,9 13,11 14,5 14,6 14,11 15,4 15,5 16,2 16,3 16,4 16,5 16,9
      16,15 17,1 17,2 17,3 17,4 17,5 17,6 17,7 17,8 17,9 17,12 17,14 17,18 17,19 17,20 18,0 18,5 18,6 18,7
      18,9 18,10 18,11 19,0 19,1 19,2 19,3 19,4 19,5 19,6 19,7 19,9 20,1 20,3 20,4 20,6 20,7 20,10 21,1
      21,2 21,3 21,5 21,8 21,15 21,20 22,1 22,3 22,5 22,8 22,15 22,16 22,17 22,19 22,20 23,0 23,5 23,7
      23,12 23,13 23,14 23,16 23,17 24,4 24,5 25,5 25,6 25,7 26,6 26,18 27,6 27,7 28,15 29,4 29,18 30,7
    union, 317 tiles (column,row of 32 x 21, from the lower-left corner):
      ...##..###.####.##...###...#....
      #..#..##..###.#.##...###..##....
      #..#....#.####...#...###..#..#..
      ..........###....#....##.##.#...
      ..........###....#...###........
      #...#...#.####..##...####.#.#...
      #..#........#...##...###........
      #..#.#..#..###...#.#.###...#....
      #..#....#.#####..#.##.##........
      ############.#########.........#
      ####.#########.######..#..#.....
      ####.####.#.#########..#........
      #.....###.#.#.#########.#.......
      ..#...#.#..####.############..##
      ..#...#.#.####################..
      ...##..#....###############..#.#
      ...#...##.....############.###..
      ...#...##.......########........
      ....#..##.......########........
      ...#...##.......########........
      ..########.......#######....#...

Markers
-------

Every marker of every draw lies in a rule that the command counts as one that stock blocks break
too. The counts per rule, largest first:

.. list-table::
   :header-rows: 1

   * - rule
     - r11
     - seed 11
     - seed 12
     - seed 13
     - seed 14
   * - V7.M8.AUX.2
     - 17,585
     - 17,456
     - 17,467
     - 17,795
     - 18,094
   * - V5.M6.AUX.2
     - 15,025
     - 15,902
     - 16,191
     - 16,401
     - 16,649
   * - V6.M7.AUX.2
     - 11,343
     - 11,257
     - 11,274
     - 11,613
     - 11,333
   * - V2.M3.AUX.2
     - 10,074
     - 10,423
     - 10,274
     - 10,932
     - 10,265
   * - LIG.S.4-5
     - 7,622
     - 7,963
     - 7,800
     - 8,135
     - 8,062
   * - M1.S.2
     - 7,578
     - 7,933
     - 7,787
     - 8,081
     - 8,006
   * - M4.S.5
     - 2,047
     - 2,314
     - 2,165
     - 2,268
     - 2,291
   * - M5.S.5
     - 456
     - 470
     - 508
     - 508
     - 584
   * - LIG.LISD.S.7, V0.S.1, GATE.S.1, V1.S.4, M4.S.3, LIG.SDT.S.8, M4.S.4, GATE.ACTIVE.S.4
     - 645
     - 556
     - 640
     - 675
     - 658

Four more draws (r15)
---------------------

Run r15 repeated the check with seeds 15 to 18 in the same way, on the same layout (commit 843cce0,
no change to the flow). Each passed, again with every marker in the stock classes:

::

    seed 15  PASS  drc  3 of 3 items passed, 3595 s
               note: 73823 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 16  PASS  drc  3 of 3 items passed, 3616 s
               note: 74463 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 17  PASS  drc  3 of 3 items passed, 3549 s
               note: 75736 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 18  PASS  drc  3 of 3 items passed, 3468 s
               note: 74340 markers lie in 15 rules that stock blocks break too, and are not judged

They added 16, 15, 10 and 11 windows, and the nine draws together judged 369 of the 672 windows, 54.9% of
the die. In the draw of seed 17 the script named the same tile for two windows (134 tiles for 135
windows), so the union may be one window short. The script's output for these draws, continuing the list
above, and the map of the union of all nine:

::

    r15_drc_seed15: 135 windows, 135 tiles, 16 not judged before, union 333 of 672 (49.6%)
      0,10 0,11 1,9 1,11 2,8 2,12 3,0 3,1 4,16 5,0 5,9 5,11 6,9 6,11 7,3 7,5 7,6 7,8 7,9 7,10 7,11 7,15
      7,16 7,20 8,9 8,10 8,13 8,16 8,20 9,9 9,11 10,9 10,10 10,11 10,12 10,16 10,17 10,18 11,12 11,16
      11,17 11,18 11,19 12,2 12,6 12,7 12,9 12,10 12,11 12,12 12,16 12,18 12,19 13,5 13,6 13,8 13,10 13,11
      13,19 14,4 14,5 14,6 14,7 14,9 14,11 15,6 15,9 15,10 16,2 16,3 16,5 16,8 16,11 17,3 17,6 17,8 17,10
      17,11 17,13 17,18 17,20 18,1 18,3 18,5 18,6 18,9 18,11 19,1 19,2 19,3 19,4 19,5 19,6 19,11 20,1 20,3
      20,7 20,8 20,11 21,4 21,7 21,18 22,0 22,1 22,2 22,4 22,7 22,8 22,12 22,13 22,14 22,15 22,16 22,17
      22,18 22,19 23,1 23,3 23,4 23,5 23,6 23,20 24,4 24,5 24,6 24,14 25,4 25,5 26,5 26,6 26,14 27,6 27,17
      27,19 29,3
    r15_drc_seed16: 135 windows, 135 tiles, 15 not judged before, union 348 of 672 (51.8%)
      0,10 0,11 0,13 0,14 0,15 1,10 2,5 2,9 2,10 3,1 3,11 3,12 3,13 5,11 6,10 6,11 7,9 7,18 8,0 8,3 8,10
      8,14 8,15 9,6 9,9 9,11 10,11 10,17 10,18 11,6 11,7 11,8 11,12 11,15 11,16 11,17 11,19 11,20 12,0
      12,7 12,10 12,12 12,15 12,16 12,18 12,20 13,6 13,8 13,11 13,12 13,17 14,5 14,6 14,10 15,4 15,8 15,10
      15,11 15,18 16,2 16,3 16,4 16,5 16,6 16,19 17,2 17,3 17,5 17,6 17,7 17,17 17,19 18,1 18,5 18,8 18,9
      18,11 18,15 18,20 19,2 19,3 19,4 19,5 19,6 19,7 19,8 19,9 19,10 19,11 20,2 20,4 20,5 20,6 20,9 20,10
      20,11 21,2 21,4 21,5 21,6 21,8 21,13 21,14 22,0 22,1 22,3 22,5 22,6 22,7 22,8 22,14 22,15 22,16
      22,17 22,18 23,2 23,4 23,6 23,7 23,12 23,15 23,16 23,17 23,18 23,19 24,4 25,4 26,4 26,5 26,6 27,6
      28,0 29,1 30,2 30,3
    r15_drc_seed17: 135 windows, 134 tiles, 10 not judged before, union 358 of 672 (53.3%)
      0,9 0,13 0,15 3,1 3,2 3,9 3,10 3,12 3,13 4,11 4,13 5,19 6,0 6,5 6,10 6,11 6,19 7,0 7,1 7,3 7,9 7,11
      7,13 8,1 8,9 9,10 10,9 10,18 10,19 11,6 11,7 11,10 11,11 11,15 11,18 12,10 12,11 12,12 12,13 12,17
      12,18 12,19 13,5 13,7 13,8 13,11 13,12 13,13 13,20 14,5 14,6 14,7 14,8 14,9 14,10 15,4 15,6 15,8
      15,11 16,4 16,5 16,6 17,1 17,2 17,3 17,4 17,6 17,8 17,9 17,13 17,20 18,3 18,4 18,5 18,6 18,8 18,9
      18,10 18,11 19,3 19,4 19,7 19,9 19,10 19,12 20,1 20,3 20,4 20,6 20,7 20,11 20,16 21,0 21,1 21,2 21,3
      21,4 21,5 21,6 21,7 21,8 21,9 21,11 21,13 21,14 22,0 22,2 22,3 22,7 22,15 22,16 22,17 23,2 23,5 23,9
      23,12 23,13 23,15 23,17 23,19 23,20 24,4 24,5 24,7 25,4 25,5 25,6 25,7 26,6 27,6 27,18 27,19 28,16
      30,18
    r15_drc_seed18: 135 windows, 135 tiles, 11 not judged before, union 369 of 672 (54.9%)
      0,9 0,12 1,10 2,9 2,11 3,1 3,9 3,10 3,11 3,14 3,15 5,9 5,11 5,13 6,0 6,10 6,13 7,9 7,10 8,1 8,2 8,3
      8,9 8,14 8,19 9,10 9,20 10,10 10,11 10,12 10,18 10,19 11,6 11,8 11,10 11,11 11,12 11,16 11,18 11,20
      12,7 12,8 12,10 12,16 12,17 12,19 12,20 13,5 13,17 14,4 14,6 14,8 14,19 15,1 15,4 15,5 15,7 15,8
      15,11 16,1 16,2 16,3 16,9 16,10 16,19 17,1 17,2 17,3 17,4 17,6 17,7 17,8 17,10 17,12 17,14 17,20
      18,0 18,1 18,2 18,3 18,4 18,5 18,6 18,9 18,11 19,4 19,5 19,6 19,7 19,8 19,9 19,12 19,15 20,2 20,3
      20,5 20,6 21,1 21,2 21,3 21,5 21,7 21,9 21,11 21,14 21,17 21,18 22,3 22,4 22,5 22,6 22,7 22,8 22,12
      22,13 22,14 22,15 23,5 23,6 23,7 23,12 23,14 23,16 23,17 24,5 25,1 25,6 26,4 26,5 27,19 28,6 28,7
      28,13 30,3 31,12
    union, 369 tiles (column,row of 32 x 21, from the lower-left corner):
      ...##..###.####.###..###...#....
      #..#.####.#####.##...###..##....
      #..#...##.####.#.#...###..##.##.
      ..........####...#...###.####...
      ....#..##.###....#..####....#...
      #..##..##.####..####.####.#.#...
      #..#....#...#...##...####.#.....
      #..######..###...#.#.###...##...
      #.##....#.#####..#.##.##.......#
      ######################.........#
      ####.################..#..#.....
      ####.######.##########.#........
      #.#...###.#############.#.......
      ..#...#.#..##################.##
      ..#...########################..
      ..###.##....###############..#.#
      ...#...##.....################..
      ...#...##.......########.....##.
      ...##..##...#...########......#.
      ...#...##......#########.#...#..
      ..########..#....#######....#...

What stays open: 303 windows (45.1% of the die) were judged by no draw, most of them in the east third and
the west table field. Each further draw adds about ten. At this size the command judges a fifth of the
windows a run, and its help names no option for all of them, so DRC on the whole die stays open.
