r34: DRC draws on release 1.4's GDS
===================================

The sign-off command's DRC check runs the kit's deck on 68 of the die's 340
windows of about 10 um, drawn by the run's seed. On release 1.4's GDS (as
r31 and r32 built it) 30 draws ran, seeds 20 to 49, two at a time at three
cores each while r31 to r33 went on, each with its own output folder::

    signoff run signoff/halyard_alf_eco.toml --only drc --seed N -j 3 --out <folder of seed N>

Every draw passed its three items with no judged marker, in 886 to 1,198 s.
The GDS's SHA-256 was compared before each draw, and it did not change.

The change's 18 nets lie, after routing, in 8 windows, found from the final
DEF's routing of those nets with the counter's window grid (columns and
rows from the south-west corner): (4,4), (4,5), (5,1), (5,2), (5,3), (5,4),
(5,5) and (5,6). The 1.4 draws checked all 8. In each of them that a draw of
release 1.3 had checked too, the unjudged markers of the rules that stock
blocks break were the same, marker for marker. A comparison of the two GDS
files found differences on M2 to M5 and their vias alone, and no cell
instance that differs.

``scripts/drc_windows.py`` counted the windows. Count (a) joins release
1.3's draws (r26 and r29, 241 windows) less the 8 windows with a changed net,
which only a release 1.4 draw may count, and adds the 1.4 draws in seed order;
count (b) is the 1.4 draws alone:

.. code-block:: text

    seed20: 68 windows; (a) 6 new [(4, 4), (5, 1), (5, 2), (6, 12), (14, 15), (19, 11)], 239 in all; (b) 68 new, 68 in all
    seed21: 68 windows; (a) 2 new [(5, 4), (5, 5)], 241 in all; (b) 38 new, 106 in all
    seed22: 68 windows; (a) 3 new [(5, 3), (5, 6), (17, 15)], 244 in all; (b) 28 new, 134 in all
    seed23: 68 windows; (a) 2 new [(5, 15), (19, 12)], 246 in all; (b) 22 new, 156 in all
    seed24: 68 windows; (a) 1 new [(16, 5)], 247 in all; (b) 7 new, 163 in all
    seed25: 68 windows; (a) 1 new [(15, 7)], 248 in all; (b) 17 new, 180 in all
    seed26: 68 windows; (a) 3 new [(2, 0), (4, 5), (10, 4)], 251 in all; (b) 12 new, 192 in all
    seed27: 68 windows; (a) 1 new [(7, 1)], 252 in all; (b) 7 new, 199 in all
    seed28: 68 windows; (a) 1 new [(10, 8)], 253 in all; (b) 5 new, 204 in all
    seed29: 68 windows; (a) 0 new [], 253 in all; (b) 5 new, 209 in all
    seed30: 68 windows; (a) 1 new [(16, 6)], 254 in all; (b) 5 new, 214 in all
    seed31: 68 windows; (a) 5 new [(12, 2), (12, 14), (15, 1), (18, 5), (18, 13)], 259 in all; (b) 8 new, 222 in all
    seed32: 68 windows; (a) 1 new [(4, 16)], 260 in all; (b) 3 new, 225 in all
    seed33: 68 windows; (a) 1 new [(11, 2)], 261 in all; (b) 4 new, 229 in all
    seed34: 68 windows; (a) 0 new [], 261 in all; (b) 1 new, 230 in all
    seed35: 68 windows; (a) 0 new [], 261 in all; (b) 0 new, 230 in all
    seed36: 68 windows; (a) 1 new [(16, 13)], 262 in all; (b) 1 new, 231 in all
    seed37: 68 windows; (a) 1 new [(12, 13)], 263 in all; (b) 3 new, 234 in all
    seed38: 68 windows; (a) 1 new [(4, 13)], 264 in all; (b) 2 new, 236 in all
    seed39: 68 windows; (a) 0 new [], 264 in all; (b) 1 new, 237 in all
    seed40: 68 windows; (a) 0 new [], 264 in all; (b) 0 new, 237 in all
    seed41: 68 windows; (a) 0 new [], 264 in all; (b) 1 new, 238 in all
    seed42: 68 windows; (a) 0 new [], 264 in all; (b) 0 new, 238 in all
    seed43: 68 windows; (a) 1 new [(7, 15)], 265 in all; (b) 1 new, 239 in all
    seed44: 68 windows; (a) 3 new [(8, 2), (15, 3), (17, 13)], 268 in all; (b) 3 new, 242 in all
    seed45: 68 windows; (a) 2 new [(1, 1), (10, 6)], 270 in all; (b) 2 new, 244 in all
    seed46: 68 windows; (a) 0 new [], 270 in all; (b) 1 new, 245 in all
    seed47: 68 windows; (a) 0 new [], 270 in all; (b) 1 new, 246 in all
    seed48: 68 windows; (a) 0 new [], 270 in all; (b) 0 new, 246 in all
    seed49: 68 windows; (a) 0 new [], 270 in all; (b) 1 new, 247 in all

Neither stopping rule was reached. The draws added windows again at seeds
43 to 45 after four quiet draws (seeds 39 to 42), and the last four draws
(seeds 46 to 49) added none, one short of five in a row, when the draws were
stopped so that the release could land. 270 of 340 windows are checked, 247
of them on release 1.4's GDS. Of the 70 windows left, 40 lie at least half
over the memories, which have no layout in the kit and which the draw picks
rarely (55 of 99 by the same measure in r29), and the other 30 lie in the two
rows along the south edge and in the north corners. The map runs from the south-west corner
(bottom left), one character a window, ``#`` for a window that count (a) holds:

.. code-block:: text

    .#..###.####.#......
    ..##.#.######.#..#..
    ####.#..#######.#...
    ######.########.###.
    ####################
    ####################
    ####################
    ####################
    ################..##
    ##########...###..##
    ###########.###.####
    ############.##.####
    ############.##...##
    .##########..####.##
    .########.#######.##
    ##..####...#.###..##
    ..####......###..###

No marker that the check judges was found in the 270 windows checked.
