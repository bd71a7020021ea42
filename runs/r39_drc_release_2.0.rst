r39: DRC draws on release 2.0's GDS
===================================

The sign-off's ``drc`` check ran with ``--seed`` 2 to 19, each with its own
``--out``, two at a time at ``-j 3`` beside runs r36 to r38, on the final
GDS of run r36 (the same layout as the release run r37's). Each draw
passed with no judged marker. ``scripts/drc_windows.py`` counts the windows
that the draws checked, together with r36's own draw (the default seed,
which r37 and r38 drew again):

.. code-block:: text

    r36: 68 windows, 68 not checked by an earlier run, 68 in all
    s2: 68 windows, 38 not checked by an earlier run, 106 in all
    s3: 68 windows, 29 not checked by an earlier run, 135 in all
    s4: 68 windows, 25 not checked by an earlier run, 160 in all
    s5: 68 windows, 14 not checked by an earlier run, 174 in all
    s6: 68 windows, 15 not checked by an earlier run, 189 in all
    s7: 68 windows, 3 not checked by an earlier run, 192 in all
    s8: 68 windows, 8 not checked by an earlier run, 200 in all
    s9: 68 windows, 6 not checked by an earlier run, 206 in all
    s10: 68 windows, 7 not checked by an earlier run, 213 in all
    s11: 68 windows, 1 not checked by an earlier run, 214 in all
    s12: 68 windows, 1 not checked by an earlier run, 215 in all
    s13: 68 windows, 8 not checked by an earlier run, 223 in all
    s14: 68 windows, 2 not checked by an earlier run, 225 in all
    s15: 68 windows, 7 not checked by an earlier run, 232 in all
    s16: 68 windows, 3 not checked by an earlier run, 235 in all
    s17: 68 windows, 6 not checked by an earlier run, 241 in all
    s18: 68 windows, 2 not checked by an earlier run, 243 in all
    s19: 68 windows, 5 not checked by an earlier run, 248 in all

248 of the die's 340 windows were checked. Every draw added at least one
window, so the stopping rule, five draws in a row that add none, was NOT
reached, and the draws were stopped to end the session. Of the 92 windows
left, 53 lie at least half over a memory, which has no layout in the kit.
The map below has a ``#`` for each checked window, north at the top:

.. code-block:: text

    .#...##.####.#......
    .###....#####.......
    .##..##.####.##.#...
    ####.#######.##.##..
    ###################.
    ###################.
    ####################
    ####################
    ##########.#####..##
    ##########...##...##
    ##########..###..###
    ############.##..#.#
    ##########.#.##...##
    .##########..##.#.##
    .##########..####.##
    #...###..#.#.##...##
    ...###......###..###
