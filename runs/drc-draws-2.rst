DRC draws, run 2
================

Sign-off's DRC deck runs on a drawn share of a die's 10 um windows: 44 of
the slice's 220 and 288 of the top's 1,440 in each run, and ``--seed``
draws others. *DRC draws, run 1* added two draws at each level and
estimated their reach roughly. This run adds two more draws at each level
and places every window of every draw exactly.

Commands, each draw in a folder of its own (the slice is release 1.0's,
unchanged in release 1.1; the top is release 1.1's, the layout of
*mqr_top_eco, sign-off run 1*)::

   signoff run signoff/risk_slice.toml -j 1 --only drc --seed 13 --out build/signoff/risk_slice-drc-seed13
   signoff run signoff/risk_slice.toml -j 1 --only drc --seed 14 --out build/signoff/risk_slice-drc-seed14
   signoff run signoff/mqr_top_eco.toml -j 3 --only drc --seed 13 --out build/signoff/mqr_top_eco-drc-seed13
   signoff run signoff/mqr_top_eco.toml -j 3 --only drc --seed 14 --out build/signoff/mqr_top_eco-drc-seed14
   make drc-windows DRC_GDS=build/risk_slice/final.gds \
     DRC_RUNS="build/signoff/risk_slice build/signoff/risk_slice-drc-seed11 ... risk_slice-drc-seed14"
   make drc-windows DRC_RUNS="build/signoff/mqr_top_eco build/signoff/mqr_top_eco-drc-seed11 ... mqr_top_eco-drc-seed14"

How the windows are placed
--------------------------

``scripts/drc_windows.py`` reads the clipped layout that the drc check
leaves for each window (``drc/windowN.gds``). The clip keeps a margin of
about 0.6 um round its window and cuts the routing layers there, while
standard cells, the die's boundary and some wires that cross the edge stay
whole. Each routing layer whose extent fits in one grid cell (with a
margin of 0.9 um) votes for the cells that hold it, and the window is the
cell with a clear majority. A file that cannot be placed, a report that does
not state its count, or a draw whose files fall on fewer distinct cells
than there are files stops the script. Every one of the 1,660 files of
these ten draws was placed, each draw on as many distinct windows as the
report states. The script was seen to fail on two bad inputs, a copy of
the slice's default draw with ``window1.gds`` replaced by ``window0.gds``
(``44 windows fall on 43 grid cells``) and the same folder with that file
removed (``the report states 44 windows, the folder holds 43``).

A window *holds logic* when the centre of a standard cell other than fill,
decap and tap cells lies in it, read from the level's full GDS. The SRAMs'
layouts are empty, so windows over them hold only routing.

Result
------

Every draw passed, with no violation.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Windows
     - Of them with logic
     - Windows new to the draws
     - Verdict
     - Stock markers (not judged)
     - Time
   * - ``risk_slice``, default (release run of release 1.0)
     - 44
     - 42
     - 44
     - pass
     - 18,955
     - 35 min
   * - ``risk_slice``, seed 11 (run 1)
     - 44
     - 42
     - 17
     - pass
     - 18,127
     - 29 min
   * - ``risk_slice``, seed 12 (run 1)
     - 44
     - 41
     - 11
     - pass
     - 17,288
     - 28 min
   * - ``risk_slice``, seed 13
     - 44
     - 40
     - 9
     - pass
     - 16,706
     - 52 min (one thread)
   * - ``risk_slice``, seed 14
     - 44
     - 42
     - 5
     - pass
     - 17,693
     - 54 min (one thread)
   * - ``mqr_top_eco``, default (*mqr_top_eco, sign-off run 1*)
     - 288
     - 194
     - 288
     - pass
     - 148,729
     - 89 min
   * - ``mqr_top_eco``, seed 11 (run 1)
     - 288
     - 194
     - 148
     - pass
     - 148,156
     - 87 min
   * - ``mqr_top_eco``, seed 12 (run 1)
     - 288
     - 175
     - 135
     - pass
     - 144,575
     - 85 min
   * - ``mqr_top_eco``, seed 13
     - 288
     - 185
     - 104
     - pass
     - 144,724
     - 87 min
   * - ``mqr_top_eco``, seed 14
     - 288
     - 184
     - 97
     - pass
     - 148,527
     - 88 min

.. list-table::
   :header-rows: 1

   * - Level
     - Windows checked by the five draws
     - Windows with logic checked
   * - ``risk_slice``
     - 86 of 220 (39.1%)
     - 74 of 95 (77.9%)
   * - ``mqr_top_eco``
     - 772 of 1,440 (53.6%)
     - 379 of 592 (64.0%)

The draws are not uniform over the die: 40 to 42 of each slice draw's 44
windows hold logic, where 95 of the slice's 220 windows do, and 175 to 194
of each top draw's 288, where 592 of the top's 1,440 do. Each further draw
reaches fewer new windows (at the slice 17, 11, 9, 5; at the top 148, 135,
104, 97), so more draws of this kind close the rest only slowly. Release
1.0's top drew the same default windows as release 1.1's but one.

Maps of the windows, top row first (``#`` checked by a draw, ``o`` a
window with logic that no draw checked, ``.`` a window without logic that
no draw checked). The slice, 10 by 22 windows::

   ..#####oo.
   ..o#####..
   .######o#.
   ..#####o..
   .o#####o#.
   ..#####o..
   .######...
   ...o####..
   ..oo###o..
   ...####o..
   ..o#####..
   .#o#####..
   .#.######.
   ...o###...
   ....##o...
   ....##....
   .#.###...#
   ..oo##.o..
   ..#o###...
   ..........
   ..........
   ..........

The top, 48 by 30 windows (the slices' four columns of logic, and the
band of the top's own logic above them)::

   ##..#oo###...#o#o########o###o#..o..o.###.#..##.
   #...##...###.##...#...######.##.#.....###.##o##.
   .##.#..###..#.#....#....#o###....#...#.#..#.#..#
   #.###.#..###.#.###.##.#..#o###o#####..#..#####.#
   o##....o####.#o#####oo###.########.#.#.###......
   #o####o#o##o########o#..#o#########o#.#...#.#...
   #########o##########################o##o#o..###.
   ##############################################..
   .##ooo#o#...o########.######o#....#o#o#o.#..##.#
   .#oooo#o#..#######...#.#o#o####.#.o#oo#o....####
   .#o##o###.#.ooo#o#o....##oooo##...#o####..#.####
   #.##ooo####.#oooo##.##.o##oooo#.##oo#oo###..####
   #.#o##o#####o#####o..##oo#o##o.#..#oo####.######
   #.oo#o##.#..##oo##o..###o#o#oo.##.#o####.#.#####
   ##oo#####....#oo#####..#oo#oo..##.##ooo....#####
   ##.ooo#..#####oooo..#..##oooo##..#.oo##.#.######
   ..oo#ooo#..#o######....o#o##o###..oo##oo#...##..
   ...o#####.######o###.##.o#oo####.####o#o.#######
   .#.o####.#...oo#oo######oooo##....oooooo#...####
   ...o#o####...ooo##o..#.#o#oo#..#...#o####..####.
   .##ooooo#....o#oooo##...#o##o.####.##ooo#...####
   ###oo#o#.###.#o#o##..#..####o.####.oo#o.#.#.#..#
   ....oo...#..#.###.###...##o#.##.##.#o#.###.###..
   ###.o#...#....#o######..#oo#......#####.#...###.
   .#.#######....o#..#.#...##o#..#.##..#o#.###..#..
   #.##oo###...o###..#.###o#oo..#..#.##oo.o#....#.#
   ##..##.##.#.##########.###o####..##.oo#....#.###
   ..##..###..##...#..#....##.##.##..#...###.#.##.#
   .#...#..##...##.###.#...##....#.###..#...##.....
   ....##....##.##..###....#.#......##..#..##.###..

What is open: about a fifth of the slice's windows with logic and a third
of the top's have not been checked by the deck, nor have 134 of the slice's
and 668 of the top's windows in all. The DRC verdicts of both levels rest
on these draws.
