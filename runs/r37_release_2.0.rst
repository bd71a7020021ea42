r37: release run of release 2.0
===============================

``make release`` ran in a clean clone of commit ``0b903b3`` with an empty
``build/`` folder, so every step ran from the RTL: synthesis, every layout
stage, the routed layout rules, the spare cell check, the placed netlist's
equivalence, the scan shift run, the four-state run, the hand-off views and
their check, the hold-off proof and the sign-off command with the release
bars. It took 67 minutes 28 seconds, beside the local test run and two DRC
draws.

.. code-block:: text

    signoff run signoff/halyard_alf.toml -D grade=748 -j 8 --release --out build/signoff/release
    PASS  slack        42 of 42 items passed, 300 s
    PASS  clocks       16 of 16 items passed, 1162 s
    PASS  power        4 of 4 items passed, 1612 s
    PASS  rtl          7 of 7 items passed, 1834 s
    PASS  equiv        6 of 6 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 2045 s
    PASS  ir           2 of 2 items passed, 2093 s
    PASS  gatesim      24 of 24 items passed, 2428 s
    PASS  mutants      2 of 2 items passed, 2517 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS halyard_alf: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed too, and no item was pending. The project's steps
in the same make run passed:

.. code-block:: text

    Floorplan check of build/flow/legalize.def: all checks passed
    Layout rules of build/flow/final.def and build/flow/reports/mac_stages_routed.rpt: all checks passed
    Spare cells of build/flow/final.def: all checks passed
    Equivalence: the placed netlist equals the RTL
      SCAN SHIFT PASS: 16 chains, 15823 flip-flops
    FOURSTATE TEST PASS
    0 of 100 rows failed, tolerance 5 ps

The scan run's three "SCAN SHIFT FAIL" lines in the log are its own
damaged netlists, which it must fail. The final DEF came out byte for byte
as run r36's (SHA-256 ``3b3fcb6d...60ece``), so every figure equals r36's.

Commit ``0b903b3``'s own ``make test`` fails in the clock gating lock-step
test, whose release 1.0 reference lacked the resynchronization change that
``resync_all`` drives. Commit ``db153fe`` gives the reference that change,
and it and the commit before it change tests and documents only. ``make
test`` (``.ci/run``) passed on ``db153fe`` in 21.7 minutes in a clean clone
with an empty ``HOME``, beside this run. Release 2.0's RTL, constraints, flow, views and sign-off
configuration are the same at both commits.
