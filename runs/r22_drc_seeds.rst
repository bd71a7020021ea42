r22: DRC with four more seeds
=============================

The sign-off command's DRC check runs the kit's deck on 68 of the die's 340
windows of about 10 um, drawn by the run's seed. Run r19 drew one set. The
check ran four more times, each with a seed of its own and its own output
folder, on the GDS of the same layout, built from commit ``49fd43c`` in a
build of its own. Its final DEF is r19's byte for byte, and its GDS differs
from r19's only in the dates of its library and structure records (every
other GDS record compared equal)::

    signoff run signoff/halyard_alf.toml --only drc --seed N -j 3 --out <folder of seed N>

``scripts/drc_windows.py`` then counted the distinct windows of the five
draws from each run's window files:

.. code-block:: text

    r19: 68 windows, 68 not checked by an earlier run, 68 in all
    seed2: 68 windows, 37 not checked by an earlier run, 105 in all
    seed3: 68 windows, 28 not checked by an earlier run, 133 in all
    seed4: 68 windows, 27 not checked by an earlier run, 160 in all
    seed5: 68 windows, 10 not checked by an earlier run, 170 in all

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict of the check
     - Judged markers
     - Markers in rules that stock blocks break too, not judged
     - Time
   * - r19 (the run's own seed)
     - PASS, 3 of 3 items
     - 0
     - 47,682 in 15 rules
     - 1,351 s (with the whole run)
   * - Seed 2
     - PASS, 3 of 3 items
     - 0
     - 44,802 in 14 rules
     - 926 s
   * - Seed 3
     - PASS, 3 of 3 items
     - 0
     - 46,310 in 16 rules
     - 920 s
   * - Seed 4
     - PASS, 3 of 3 items
     - 0
     - 43,038 in 14 rules
     - 850 s
   * - Seed 5
     - PASS, 3 of 3 items
     - 0
     - 47,033 in 14 rules
     - 910 s

The five draws checked 170 distinct windows, half of the die's 340, and the
deck found no marker that the check judges in any of them. The other 170
windows were not checked. Each run's ``gds`` items found the GDS equal to its
database (0 missing wires, vias or pins, 0 cells differing).

The same four seeds had run on the GDS of r18's layout before CI found its
placement fault (r19), with the same verdicts: no judged marker, and 171
distinct windows with r18's draw. Those folders were not kept.
