Two-lane derivative: DRC over several draws
===========================================

The sign-off's drc check runs the kit's deck on a draw of 10 um windows, 141 of the derivative's 704 (32 x 22), and
``--seed`` draws others. Run r27 ran the check eight more times on the release layout of r26 (final DEF sha256
d781c147f08b..., which the release run r28 rebuilt byte for byte), each with its own output folder and two cores
(``signoff run signoff/ocm_lanes2.toml --only drc --seed N --out build/signoff/lanes2_drc_seedN -j 2``, N = 11 to 18,
commits 35cff41 and 534a4c7), four at a time beside the whole sign-off runs of r26 and r28. With r26's own draw these
are nine. Each took 35 to 38 minutes.

::

    seed 11  PASS drc 3 of 3 items passed, 2151 s
             80830 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 12  PASS drc 3 of 3 items passed, 2119 s
             79660 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 13  PASS drc 3 of 3 items passed, 2176 s
             79740 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 14  PASS drc 3 of 3 items passed, 2160 s
             82342 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 15  PASS drc 3 of 3 items passed, 2176 s
             80404 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 16  PASS drc 3 of 3 items passed, 2255 s
             81006 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 17  PASS drc 3 of 3 items passed, 2175 s
             81193 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 18  PASS drc 3 of 3 items passed, 2172 s
             80748 markers lie in 15 rules that stock blocks break too, and are not judged

No draw found a marker in a judged rule. The nine draws judged 382 of the 704 windows, 54.3% of the die, about what
nine draws judged on release 1.0 (369 of 672, 54.9%). As there, they overlap far more than independent draws would:
the last four added 18, 11, 10 and 13 windows. Two draws put two windows into one tile of our grid (140 and 139
tiles for 141 windows), so the grid is a close, not an exact, copy of the command's. The 322 windows never judged
lie mostly in the east quarter of the die (columns 24 to 31, x above 238 um) and in the top rows, over and between
the codeword buffers. We did not read how the command draws its windows.

The output of ``runs/drc_windows.py --grid 32 22`` over the nine folders, the map of the union with the north edge at
the top (``#`` judged by at least one draw, ``.`` never judged):

::

    build/signoff/ocm_lanes2/drc: 141 windows, 141 tiles, 141 not judged before, union 141 of 704 (20.0%)
    build/signoff/lanes2_drc_seed11/drc: 141 windows, 141 tiles, 84 not judged before, union 225 of 704 (32.0%)
    build/signoff/lanes2_drc_seed12/drc: 141 windows, 141 tiles, 50 not judged before, union 275 of 704 (39.1%)
    build/signoff/lanes2_drc_seed13/drc: 141 windows, 141 tiles, 31 not judged before, union 306 of 704 (43.5%)
    build/signoff/lanes2_drc_seed14/drc: 141 windows, 141 tiles, 24 not judged before, union 330 of 704 (46.9%)
    build/signoff/lanes2_drc_seed15/drc: 141 windows, 141 tiles, 18 not judged before, union 348 of 704 (49.4%)
    build/signoff/lanes2_drc_seed16/drc: 141 windows, 140 tiles, 11 not judged before, union 359 of 704 (51.0%)
    build/signoff/lanes2_drc_seed17/drc: 141 windows, 139 tiles, 10 not judged before, union 369 of 704 (52.4%)
    build/signoff/lanes2_drc_seed18/drc: 141 windows, 141 tiles, 13 not judged before, union 382 of 704 (54.3%)
    union, 382 tiles (column,row of 32 x 22, from the lower-left corner):
      ....####....##...####..#.......#
      ..###..##..####.##...###........
      #..#.###..#########..###..##....
      #..#...#..####...#...###..##.##.
      ..........####...#...###.#.##...
      ....#..#...##....##.####....#...
      #..##..#...###..####.####.#.#...
      #..##..##.###...###.####..#.....
      #..#####..####...#.##.##....#...
      ################.#.######......#
      ########################.......#
      ########################..#.....
      ###..####################.......
      ..#....##.####.########.#.......
      ..#...###.###################.##
      ..#...##.#####################..
      ..###..#.....##############..#.#
      ...#...#......##############....
      ...#...#......##########.....#..
      ....#..#....#...########......#.
      ...#...##.#....########..#...#..
      ..########..#....####.......#...
