r45 to r48: release 2.1, both layouts, both grades
==================================================

Release 2.1's commit ``053db06`` holds release 2.0's layout and the compact
derivative's. Before its release runs, ``.ci/run`` passed on it in a clean
clone with an empty ``HOME`` ("make test: all steps passed", 21.6
minutes). The four runs then ran one after another in one clean clone of
that commit with an empty build folder, each beside one or two DRC draws
of runs r41 and r44:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Time
   * - r45
     - ``make release``
     - SIGNOFF PASS halyard_alf with the release bars, 30 passed, record 20 of 20
     - 70.5 min, the whole layout, the hold-off proof and the hand-off views built from the RTL
   * - r46
     - ``make release OUTLINE=compact``
     - SIGNOFF PASS halyard_alf_compact with the release bars, 30 passed, record 20 of 20
     - 47.8 min, the derivative's layout and views built; the hold-off proof's result taken from r45, since its inputs were the same
   * - r47
     - ``make signoff GRADE=842``
     - SIGNOFF PASS halyard_alf-842, 30 passed, record 20 of 20 against run r38's rows
     - 43.6 min
   * - r48
     - ``make signoff OUTLINE=compact GRADE=842 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS halyard_alf_compact-842, 29 passed, its 18 figures written to ``runs/signoff.csv``
     - 43.3 min

Both layouts came out byte for byte as before: release 2.0's final DEF as
run r36's (``3b3fcb6dc65282f1``) and the derivative's as run r43's
(``f7b638c366c95a61``). Each release run's ``lock`` check passed on the
locked limits of its configuration, and its ``rebuilt`` check found the
committed views equal to the ones that it rebuilt.

.. code-block:: text

    r45: SIGNOFF PASS halyard_alf: 30 passed; not applicable: frozen, antenna, levels, faults
    r46: SIGNOFF PASS halyard_alf_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    r47: SIGNOFF PASS halyard_alf-842: 30 passed; not applicable: frozen, antenna, levels, faults
    r48: SIGNOFF PASS halyard_alf_compact-842: 29 passed; not applicable: frozen, antenna, levels, faults, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 at 748 ps (r45)
     - Compact at 748 ps (r46)
     - 2.0 at 842 ps (r47)
     - Compact at 842 ps (r48)
   * - Setup at SS
     - +30.5 ps
     - +26.0 ps
     - +124.5 ps
     - +120.0 ps
   * - Hold at FF
     - +8.4 ps
     - +7.9 ps
     - +8.4 ps
     - +7.9 ps
   * - Port register skew at SS (limit)
     - 31.4 ps (37.4)
     - 30.9 ps (37.4)
     - 31.4 ps (42.1)
     - 30.9 ps (42.1)
   * - Power, clock power (goals)
     - 75.30, 7.89 mW (75.5, 8.2)
     - 75.32, 7.83 mW (75.5, 8.2)
     - 70.15, 7.02 mW (70.5, 7.3)
     - 70.18, 6.97 mW (70.5, 7.3)
   * - Static IR drop
     - 1.70%
     - 1.64%
     - 1.56%
     - 1.54%
   * - Band throughput
     - 222.8 Msample/s
     - 222.8 Msample/s
     - 197.9 Msample/s
     - 197.9 Msample/s

The 842 ps grade's before-and-after for the derivative, against release
2.0's run r38 (the same figures as r47, on the same layout): setup at SS +120.0 against +124.5 ps (TT +156.6 against +162.3, FF +178.1 against +184.7), hold at FF +7.9 against +8.4 ps, ``shift`` setup at SS +290.6 against +297.5 ps, port register skew 30.9 against 31.4 ps, 70.18 against 70.15 mW, clock power 6.97 against 7.02 mW, IR drop 1.54 against 1.56%, 197.9 Msample/s for both.

Not run or weak
---------------

* The derivative's routed netlist, SPEF and GDS are rebuilt by ``make
  handoff OUTLINE=compact`` into ``build/compact/handoff`` and are not
  committed, as for release 2.0 (the SPEF is 98 MB); only its abstract and
  timing models are committed, in ``views/compact``.
* The DRC draws were stopped short of their stopping rule (runs r41 and
  r44).
