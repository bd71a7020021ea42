r41: further DRC draws on release 2.0's GDS
===========================================

The sign-off's ``drc`` check ran with ``--seed`` 20 to 36, each with its own
``--out``, one or two at a time at ``-j 3`` beside the derivative's runs
r42 to r48, on a copy of run r36's final GDS (SHA-256 of the DEF
``3b3fcb6dc65282f1``, which the release run r45 rebuilt byte for byte).
Each draw passed with no judged marker. ``scripts/drc_windows.py`` counts
the windows that run r36's draw and seeds 2 to 36 checked (seeds 2 to 19
are run r39's):

.. code-block:: text

    r36 and s2 to s19 (run r39): 248 in all
    s20: 68 windows, 1 not checked by an earlier run, 249 in all
    s21: 68 windows, 0 not checked by an earlier run, 249 in all
    s22: 68 windows, 2 not checked by an earlier run, 251 in all
    s23: 68 windows, 2 not checked by an earlier run, 253 in all
    s24: 68 windows, 1 not checked by an earlier run, 254 in all
    s25: 68 windows, 1 not checked by an earlier run, 255 in all
    s26: 68 windows, 2 not checked by an earlier run, 257 in all
    s27: 68 windows, 1 not checked by an earlier run, 258 in all
    s28: 68 windows, 2 not checked by an earlier run, 260 in all
    s29: 68 windows, 0 not checked by an earlier run, 260 in all
    s30: 68 windows, 2 not checked by an earlier run, 262 in all
    s31: 68 windows, 4 not checked by an earlier run, 266 in all
    s32: 68 windows, 2 not checked by an earlier run, 268 in all
    s33: 68 windows, 2 not checked by an earlier run, 270 in all
    s34: 68 windows, 0 not checked by an earlier run, 270 in all
    s35: 68 windows, 0 not checked by an earlier run, 270 in all
    s36: 68 windows, 0 not checked by an earlier run, 270 in all

Seeds 34, 35 and 36 added no window, three in a row, so the stopping rule
of five draws in a row without a new window was not reached; the draws
were stopped for the release runs' time. 270 of the 340 windows are
checked and 70 are not, 43 of them at least half over a memory, which has
no layout in the kit and is rarely drawn. The map, north at the top, ``#``
for a checked window:

.. code-block:: text

    .#..###.####.#......
    .###.#..#####....#..
    .###.##.#######.#.#.
    ####.#######.##.####
    ####################
    ####################
    ####################
    ####################
    ################..##
    ##########...###..##
    ##########..###.####
    ############.##.##.#
    ############.##...##
    .##########..##.#.##
    .################.##
    #..#####.#.#.###..##
    ..####...#..###..###
