r29: DRC on release 1.3's layout with further seeds
===================================================

The sign-off command's DRC check runs the kit's deck on 68 of the die's 340
windows of about 10 um, drawn by the run's seed. Run r26 drew one set.
Eighteen more draws ran, seeds 2 to 19, two at a time at three cores each
while the other runs went on, each with its own output folder::

    signoff run signoff/halyard_alf.toml --only drc --seed N -j 3 --out <folder of seed N>

They ran on the main build of the working tree from which commits
``856f208`` and ``43a1b88`` were made. Its final DEF is r26's byte for byte,
and its GDS differs from r26's only in the dates of its library and
structure records. Every draw passed its three items with no judged marker,
in 854 to 1,033 s, and found 43,147 to 48,157 markers in 13 to 15 rules that
stock blocks break too, which the check does not judge.

``scripts/drc_windows.py`` (commit ``43e0b1e``) counted the distinct
windows. Its first count stopped on seed 8, whose two windows at the
accumulator memories' edges it placed on the neighbouring windows' places;
the fix is in that commit, and with it r22's five draws on release 1.2's
layout count 173 windows, not 170.

.. code-block:: text

    r26: 68 windows, 68 not checked by an earlier run, 68 in all
    seed2: 68 windows, 37 not checked by an earlier run, 105 in all
    seed3: 68 windows, 29 not checked by an earlier run, 134 in all
    seed4: 68 windows, 28 not checked by an earlier run, 162 in all
    seed5: 68 windows, 13 not checked by an earlier run, 175 in all
    seed6: 68 windows, 13 not checked by an earlier run, 188 in all
    seed7: 68 windows, 3 not checked by an earlier run, 191 in all
    seed8: 68 windows, 7 not checked by an earlier run, 198 in all
    seed9: 68 windows, 6 not checked by an earlier run, 204 in all
    seed10: 68 windows, 7 not checked by an earlier run, 211 in all
    seed11: 68 windows, 2 not checked by an earlier run, 213 in all
    seed12: 68 windows, 1 not checked by an earlier run, 214 in all
    seed13: 68 windows, 7 not checked by an earlier run, 221 in all
    seed14: 68 windows, 1 not checked by an earlier run, 222 in all
    seed15: 68 windows, 5 not checked by an earlier run, 227 in all
    seed16: 68 windows, 3 not checked by an earlier run, 230 in all
    seed17: 68 windows, 5 not checked by an earlier run, 235 in all
    seed18: 68 windows, 2 not checked by an earlier run, 237 in all
    seed19: 68 windows, 4 not checked by an earlier run, 241 in all

The draws kept adding windows, one to seven each over the last ten, so
neither stopping rule was reached: not all 340 windows, and not five draws
in a row with none new. The draws were stopped when the release's other runs
ended. 99 windows stay unchecked. 55 of them lie at least half over the
memories, which have no layout in the kit and are checked as their LEF
pins, and the draw picks those windows rarely. The map below runs from the
south-west corner (bottom left), one character a window, ``#`` for a window
that some draw checked:

.. code-block:: text

    .#...##.####.#......
    ..##....#####.......
    ####.#..####.##.#...
    ####.#.#####.##.....
    ######.############.
    ###################.
    ####################
    ####################
    ##########.#####..##
    ##########...##...##
    ##########..###..###
    ############.##..#.#
    ##########.#.##...##
    .##########..##.#.##
    .#######..#..####.##
    #...###....#.##...##
    ...###......###..###

The unchecked windows off the memories lie mostly in the two rows along the
south edge and in the north corners beside the input buffers. No marker that the check judges was
found in the 241 windows checked.
