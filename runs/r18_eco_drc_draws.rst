DRC of release 1.1 over ten draws of windows
============================================

The sign-off's drc check runs the kit's deck on a draw of 135 of the die's 672 windows, and ``--seed``
draws others. Release 1.1 asks that every window holding a new cell of the ECO is judged. Run r18 ran the
check nine more times on the ECO's GDS of r16, whose final DEF (sha256 a7c30ce0...) is the one that r17
rebuilt, each with its own output folder and two cores (``signoff run signoff/ocm_eco1.toml --only drc
--seed N --out build/signoff/eco1_drc_seedN -j 2``, N = 11 to 16 and 18 to 20, commits 7552cd6 to
9064423, whose changes after 7552cd6 leave the layout as it was). With the default draw of r16 these are
ten draws. Each took 51 to 74 minutes while other runs shared the machine. The GDS of r16 was streamed a
second time from the same final DEF while seeds 11 and 12 ran (after they had cut their windows), and its
checksum differs between the two writes (3aeef74b... and 5f7f04fb...), as does that of r17's own write
(76635d77...). We did not compare their shapes.

::

    seed 11  PASS drc 3 of 3 items passed, 3099 s
               note: 75487 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 12  PASS drc 3 of 3 items passed, 3044 s
               note: 74819 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 13  PASS drc 3 of 3 items passed, 3541 s
               note: 76989 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 14  PASS drc 3 of 3 items passed, 3403 s
               note: 77051 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 15  PASS drc 3 of 3 items passed, 3515 s
               note: 74352 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 16  PASS drc 3 of 3 items passed, 3563 s
               note: 75701 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 18  PASS drc 3 of 3 items passed, 4271 s
               note: 75061 markers lie in 15 rules that stock blocks break too, and are not judged
    seed 19  PASS drc 3 of 3 items passed, 4430 s
               note: 76198 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 20  PASS drc 3 of 3 items passed, 4397 s
               note: 76517 markers lie in 16 rules that stock blocks break too, and are not judged

No draw found a marker in a judged rule. The draws judged nearly the same windows as the draws of the
same seeds on release 1.0 (run record r13): seeds 11, 12 and 14 exactly, the default draw and seeds 13, 15,
16 and 18 with one to three of their 135 windows elsewhere, so the draw follows the seed far more than the
layout. Seed 17 was not run, because on release 1.0 it judged no window with new cells that the other draws
here leave out. Seeds 19 and 20 had not been drawn before.

Windows with new cells
----------------------

``runs/drc_windows.py`` was given the ten drc folders, the final DEF, the list of the ECO's 1,280 cells
(``eco_final_cells.txt``) and the list of the 1,833 nets routed again (``eco_route_nets.txt``). It places
each window on the 32 x 21 grid of 9.77 x 9.93 um tiles, and each new cell and each rerouted wire segment
in its tile. 35 tiles hold new cells. After ten draws 33 of them are judged, and two are not:

.. list-table::
   :header-rows: 1

   * - tile (column, row)
     - place on the die (um)
     - new cells
   * - 10, 7
     - x 97.7 to 107.5, y 69.5 to 79.4
     - 3
   * - 11, 9
     - x 107.5 to 117.2, y 89.3 to 99.3
     - 3

These two stay open. Of the 15,006 um of rerouted wire, 14,368 um (95.7%) lie in judged tiles, and the
tiles with new cells hold 13,813 um (92.0%). The output, with each tile's cell count and the draws that
judged it (folder names; ``ocm_eco1`` is r16's default draw):

::

    tiles with new cells, 35 tiles for 1280 cells, 33 judged by at least one draw (column,row, new cells, draws that judged it):
       6,9      1  eco1_drc_seed13 eco1_drc_seed15 eco1_drc_seed19 eco1_drc_seed20
       6,10     1  ocm_eco1 eco1_drc_seed13 eco1_drc_seed14 eco1_drc_seed16 eco1_drc_seed18 eco1_drc_seed20
       7,5      1  eco1_drc_seed11 eco1_drc_seed14 eco1_drc_seed15 eco1_drc_seed20
       7,10     5  ocm_eco1 eco1_drc_seed11 eco1_drc_seed15 eco1_drc_seed18 eco1_drc_seed19 eco1_drc_seed20
       7,11     5  ocm_eco1 eco1_drc_seed11 eco1_drc_seed12 eco1_drc_seed13 eco1_drc_seed14 eco1_drc_seed15 eco1_drc_seed20
       8,0      1  eco1_drc_seed11 eco1_drc_seed14 eco1_drc_seed16
       8,5      3  eco1_drc_seed19
       8,7      1  eco1_drc_seed11
       8,8      1  eco1_drc_seed11
       8,9      1  eco1_drc_seed12 eco1_drc_seed13 eco1_drc_seed15 eco1_drc_seed18 eco1_drc_seed19
       9,0      1  eco1_drc_seed13
       9,9      2  eco1_drc_seed15 eco1_drc_seed16 eco1_drc_seed19
       9,11     1  eco1_drc_seed11 eco1_drc_seed12 eco1_drc_seed15 eco1_drc_seed16 eco1_drc_seed19 eco1_drc_seed20
      10,7      3  not judged
      10,8      1  eco1_drc_seed14
      10,9      1  ocm_eco1 eco1_drc_seed14 eco1_drc_seed15 eco1_drc_seed19 eco1_drc_seed20
      10,18     3  ocm_eco1 eco1_drc_seed11 eco1_drc_seed12 eco1_drc_seed15 eco1_drc_seed16 eco1_drc_seed18 eco1_drc_seed20
      11,6     76  ocm_eco1 eco1_drc_seed16 eco1_drc_seed18
      11,7    156  ocm_eco1 eco1_drc_seed11 eco1_drc_seed12 eco1_drc_seed14 eco1_drc_seed16 eco1_drc_seed20
      11,8     12  eco1_drc_seed18 eco1_drc_seed20
      11,9      3  not judged
      11,10     2  ocm_eco1 eco1_drc_seed11 eco1_drc_seed13 eco1_drc_seed18 eco1_drc_seed19
      11,12     2  ocm_eco1 eco1_drc_seed11 eco1_drc_seed12 eco1_drc_seed14 eco1_drc_seed15 eco1_drc_seed16 eco1_drc_seed18 eco1_drc_seed19 eco1_drc_seed20
      11,16     2  ocm_eco1 eco1_drc_seed12 eco1_drc_seed13 eco1_drc_seed15 eco1_drc_seed16 eco1_drc_seed18 eco1_drc_seed19 eco1_drc_seed20
      12,6    252  ocm_eco1 eco1_drc_seed11 eco1_drc_seed12 eco1_drc_seed15 eco1_drc_seed19 eco1_drc_seed20
      12,7    376  eco1_drc_seed11 eco1_drc_seed14 eco1_drc_seed15 eco1_drc_seed16 eco1_drc_seed18 eco1_drc_seed19 eco1_drc_seed20
      12,8    115  ocm_eco1 eco1_drc_seed11 eco1_drc_seed12 eco1_drc_seed14 eco1_drc_seed15 eco1_drc_seed18 eco1_drc_seed19
      12,9      1  eco1_drc_seed11 eco1_drc_seed12 eco1_drc_seed13 eco1_drc_seed15 eco1_drc_seed19
      12,10     1  eco1_drc_seed11 eco1_drc_seed13 eco1_drc_seed14 eco1_drc_seed15 eco1_drc_seed16 eco1_drc_seed18
      13,5      2  eco1_drc_seed13 eco1_drc_seed14 eco1_drc_seed15 eco1_drc_seed18 eco1_drc_seed19 eco1_drc_seed20
      13,6    160  ocm_eco1 eco1_drc_seed12 eco1_drc_seed14 eco1_drc_seed15 eco1_drc_seed16 eco1_drc_seed19 eco1_drc_seed20
      13,7    144  ocm_eco1 eco1_drc_seed11 eco1_drc_seed12 eco1_drc_seed13 eco1_drc_seed14 eco1_drc_seed16 eco1_drc_seed18 eco1_drc_seed19 eco1_drc_seed20
      13,8     21  eco1_drc_seed13 eco1_drc_seed15 eco1_drc_seed16
      14,7      9  ocm_eco1 eco1_drc_seed11 eco1_drc_seed13 eco1_drc_seed15
      15,7      1  eco1_drc_seed18
    rerouted wire, 1833 nets (17 with fewer than two pins and no wire), 15006.1 um in 79 tiles:
      in tiles judged by at least one draw     14367.6 um   95.7%
      in tiles with new cells                  13812.5 um   92.0%
    new cells over the union (column,row of 32 x 21, from the lower-left corner; @ new cells judged, o new cells not judged, # judged):
      .#.###.########.##...###...#....
      #..#..###.#####.##...###..##....
      #..#...##.@###.#.#...###..##.#..
      ...#......####...#...###.####...
      ....#..##.#@#....#...###.......#
      #..##..##.####..####.####.####..
      #..#....#...#...###..####.#.....
      #..#.##.#..###...#.#.###...##...
      #.##...##.#@###..#.##.##.......#
      #######@#@############.........#
      ####.#@@###@@########..#..#.....
      ####.#@#@@@o@#########.#...#..#.
      #.#.#.##@.@@@@#########.#.......
      ..##..#.@.o@@@@@#############.##
      ..##..#####@@@################..
      ..###..@@...#@##############.#.#
      ...#...##.....################..
      ...#...##.......########.#..###.
      ....#..##...#...#########.....#.
      ...#...##......#########.#...#..
      ..######@@..#....#######....#...
