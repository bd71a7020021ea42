r11: release 1.0
================

``make release`` ran in the clean clone of run r10, pulled to commit
``a42baec``, which adds only the recorded figures of r10 and the layout
picture to ``099bbc1``. Every layout stage and the hand-off views were up to
date, so ``make`` rebuilt nothing, and it ran again the routed checks and
their tests, the equivalence, the scan shift and four-state runs, the
hand-off models' check and the formal proof, all passing, and then
``signoff run signoff/halyard_alf.toml -j 8 --release``. It took 33 minutes
44 seconds, the sign-off command 25 minutes of it.

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 328 s
    PASS  bench        16 of 16 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 1470 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS halyard_alf: 30 passed; not applicable: frozen, antenna, levels, faults

The report's release flag is set and no check was left out. Its figures
equal r10's: setup +90.9 ps at SS, hold +6.5 ps at FF, 50,610 synthesized
cells, 10,008 um2 of cells in a die of 32,872.2 um2, 86.9 mW at the workload
and 197.9 Msample/s of band samples.

The sign-off command's own notes in this run, which are not failures but
say what its checks left out:

* ``rtl``: 15 of 48,322 compare points (bits of the classifier's
  ``gradient_sum``) rest on 20,000 random cycles, not on a proof.
* ``drc``: the deck ran on 68 of the die's 340 windows, and 45,246 markers
  lie in 16 rules that stock blocks break too and are not judged.
* ``crossings``: the shift mode was not searched, and the reset crossing
  ``rst_n`` in that mode is listed with a reason and not verified.
* ``power`` and ``ir``: the memories' power is the assumed figure, so power
  and drop are estimates; activity comes from a run without cell delays.
* ``mutants``: survivor 105, the bridge's hold-off without its reset term,
  which ``make formal-hold-off`` proves equal to the design from reset.
