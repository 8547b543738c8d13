Release 2.1: DRC over several draws
===================================

The sign-off's drc check runs the kit's deck on a draw of 10 um windows, 141 of the die's 704 (32 x 22), and
``--seed`` draws others. Run r31 ran the check eight more times on the layout of run r29 B (commit e661fbe),
each with its own output folder and two cores (``signoff run signoff/ocm_lanes2_spares.toml --only drc --seed N
--out build/signoff/spares_drc_seedN -j 2``, N = 11 to 18), four at a time. With r29 B's own draw these are nine.
Each took 31 to 37 minutes.

::

    seed 11  PASS  drc  3 of 3 items passed, 1870 s   79404 markers lie in 15 rules that stock blocks break too
    seed 12  PASS  drc  3 of 3 items passed, 1842 s   76856 markers in the same rules
    seed 13  PASS  drc  3 of 3 items passed, 1913 s   78280
    seed 14  PASS  drc  3 of 3 items passed, 1920 s   81297
    seed 15  PASS  drc  3 of 3 items passed, 2148 s   79199
    seed 16  PASS  drc  3 of 3 items passed, 2202 s   79109 (14 rules)
    seed 17  PASS  drc  3 of 3 items passed, 2140 s   79334
    seed 18  PASS  drc  3 of 3 items passed, 2129 s   79373

No draw found a marker in a judged rule. The nine draws judged 389 of the 704 windows, 55.3% of the die, against
release 2.0's 382 (54.3%). The draws overlap as they did there: the last four added 16, 17, 8 and 13 windows. The
315 windows never judged lie mostly in the east quarter and along the west edge. The 660 spare cells and the eight
TIEHI cells of the revision pairs lie in 52 windows, of which the draws judged 49. Three stay unjudged: tiles 3,2
and 27,16 with 20 spare cells each, and 28,20 with 16 (``runs/drc_windows.py`` with ``--cells`` over the spare cells'
list from the final DEF).

The map of the union from ``runs/drc_windows.py --grid 32 22`` over the nine folders, north edge at the top
(``#`` judged by at least one draw, ``.`` never judged):

::

    ...#.###..####...####.##...##..#
    ...##..##.#####.##...###...#....
    #..#.###..#####.###..###..##....
    #..#......####...#...###..##.##.
    .......#..####...#...###.#.##...
    #...#..#..####...##.#.##....#...
    #..##..#..####..####.####.#.#...
    #..#...##.####..###.####..#.....
    #..##.##..####...#.#####....#...
    #########.######.#######.......#
    ####.###################.......#
    ####.###################..#.....
    ###..###################........
    ..#....##.#############.#.......
    ..#...#.#.##################..##
    ..#...######################.#..
    ..###..#....###############..#.#
    ...#...#......##############....
    ...##..##......##########....#..
    ....#..#....#..##########.....##
    .......#..#....########..#...#..
    ..########..#....####.......#...
