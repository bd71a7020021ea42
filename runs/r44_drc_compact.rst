r44: DRC draws on the compact derivative's GDS
==============================================

The sign-off's ``drc`` check ran with ``--seed`` 2 to 16, each with its own
``--out``, one at a time at ``-j 3`` beside runs r43 to r48, on a copy of
run r43's final GDS (SHA-256 of the DEF ``f7b638c366c95a61``, which the
release run r46 rebuilt byte for byte). The derivative's die has 304
windows. Each draw passed with no judged marker. ``scripts/drc_windows.py``
counts the windows that run r43's own draw and seeds 2 to 16 checked:

.. code-block:: text

    r43: 61 windows, 61 not checked by an earlier run, 61 in all
    c2: 61 windows, 39 not checked by an earlier run, 100 in all
    c3: 61 windows, 27 not checked by an earlier run, 127 in all
    c4: 61 windows, 20 not checked by an earlier run, 147 in all
    c5: 61 windows, 17 not checked by an earlier run, 164 in all
    c6: 61 windows, 11 not checked by an earlier run, 175 in all
    c7: 61 windows, 7 not checked by an earlier run, 182 in all
    c8: 61 windows, 11 not checked by an earlier run, 193 in all
    c9: 61 windows, 5 not checked by an earlier run, 198 in all
    c10: 61 windows, 6 not checked by an earlier run, 204 in all
    c11: 61 windows, 2 not checked by an earlier run, 206 in all
    c12: 61 windows, 3 not checked by an earlier run, 209 in all
    c13: 61 windows, 2 not checked by an earlier run, 211 in all
    c14: 61 windows, 1 not checked by an earlier run, 212 in all
    c15: 61 windows, 2 not checked by an earlier run, 214 in all
    c16: 61 windows, 3 not checked by an earlier run, 217 in all

Every draw added a window, so the stopping rule of five draws in a row
without a new window was not reached; the draws were stopped for the
release runs' time. 217 of the 304 windows are checked and 87 are not, 71
of them at least half over a memory. The map, north at the top, ``#`` for
a checked window:

.. code-block:: text

    .###...######......
    .##..#..#######.#..
    ###..#.########....
    ####.#..######..#..
    #################.#
    ##################.
    ##################.
    #########...##...##
    #########...###..##
    #########...##...##
    #########.#.##...##
    #########..###....#
    ###########.###..##
    #########.#.##...##
    #########...###..##
    ...###..#...##...##
