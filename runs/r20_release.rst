r20: release 1.2 run
====================

``make release`` ran in a clean clone of commit ``81cf20a`` (r19's recorded
figures, physical figures page and picture added to ``1c38cfa``; no source of
the RTL, the constraints or the layout changed), with a copy of r19's
``build/`` folder, so every stage's inputs had the same content and no layout
stage ran again. It ran the placement and routed checks and their tests, the
equivalence, the scan shift and four-state runs, the hand-off views and their
check, the formal proof, and ``signoff run signoff/halyard_alf.toml -j 8
--release``. It took 50 minutes 7 seconds.

.. code-block:: text

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        42 of 42 items passed, 293 s
    PASS  power        4 of 4 items passed, 800 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  mutants      2 of 2 items passed, 1590 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_band_msamples_per_s=222.8 ... power_mw=76.694 period_ns=0.748 setup_slack_ns=0.015888 hold_slack_ns=0.001835
    SIGNOFF PASS halyard_alf: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` of the run gives ``"release": true`` and no check left out.
Nothing stood in ``signoff/pending`` or ``tb/pending``. The goals held the
power (at most 81.0 mW) and the period (at most 748 ps), and the record check
found all 20 figures within 2% of r19's in ``runs/signoff.csv``. The notes
are r19's: 12 of 48,328 compare points of the RTL check rest on 20,000
random cycles, the shift mode's reset crossing is listed, not verified, the
DRC deck ran on the run's own 68 windows of 340 (r22 adds four more draws),
and the mutation check's one survivor is the bridge's hold-off reset term,
which ``make formal-hold-off`` proves equal to the design from reset (PASS in
the same make run).

The 842 ps grade of this layout is timed by r21. Release 1.1 (``b1d5ba6``)
is unchanged in the history and builds from its own files; it was not built
again here.
