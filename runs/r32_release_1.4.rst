r32: release run of release 1.4
===============================

``make release`` ran in a clean clone of commit ``c40af20``. Release 1.3's
synthesis and layout were copied into the clone's build folder from the
working build of r31, whose final DEF is release 1.3's byte for byte, so no
stage of release 1.3 ran again. Everything of release 1.4 was built in the
clone: the changed RTL and bench, their synthesis, the ECO layout stage, the
GDS merge, the equivalence, the scan and four-state runs and the hand-off
views with their check. The changed layout came out byte for byte as r31's
(final DEF SHA-256
``931aa50b7cab72e96b1bdbf8673c4df2f64d5dc8f15ef2c564fc00fbebbfd8fd``, and the
same routed and synthesized netlists). It took 49 minutes 44 seconds.

.. code-block:: text

    signoff run signoff/halyard_alf_eco.toml -D grade=748 -j 8 --release --out build/eco/signoff/release
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  frozen       3 of 3 items passed, 194 s
    PASS  slack        42 of 42 items passed, 248 s
    PASS  bench        16 of 16 items passed, 263 s
    PASS  drc          3 of 3 items passed, 1880 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
    PASS  equiv        6 of 6 items passed, 1871 s
    PASS  rtl          7 of 7 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 2290 s
    PASS  gatesim      24 of 24 items passed, 2314 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS halyard_alf_eco: 31 passed; not applicable: antenna, levels, faults

``record`` compared the run's figures with r31's recorded row and found all
20 within their bars. Release 1.4 is commit ``c40af20``.
