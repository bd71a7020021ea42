r27: release run of release 1.3
===============================

``make release`` ran in a clean clone of commit ``b1a59b1``, whose
``build/`` folder was a copy of r26's, so no layout stage ran again (no
stage's inputs changed). It took 48 minutes 55 seconds, the formal proof,
hand-off views and their check included.

.. code-block:: text

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        42 of 42 items passed, 213 s
    PASS  clocks       16 of 16 items passed, 684 s
    PASS  power        4 of 4 items passed, 720 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  rtl          7 of 7 items passed, 1524 s
            note: not a full proof: 28 of 48358 compare points rest on 20000 random cycles (spare_19_flop_1, spare_20_flop_1, spare_21_flop_1 and 25 more)
    PASS  equiv        6 of 6 items passed, 1548 s
    PASS  gatesim      24 of 24 items passed, 1668 s
    PASS  mutants      2 of 2 items passed, 1754 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS halyard_alf: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed too, and no item was pending. The project's steps
in the same make run passed: the floorplan, placement and routed layout
rules and their tests (12 passed, 0 failed), the spare cell check, the
placed netlist's equivalence (47 s), the scan shift run (15,822 flip-flops
on 16 chains), the four-state run at 748 ps, the hand-off check (0 of 100
rows failed) and the hold-off proof. The figures equal r26's.
