r33: sign-off of release 1.4's 842 ps grade
===========================================

``make eco-signoff GRADE=842 SIGNOFF_FLAGS=--record`` ran on the main working
tree of ``c40af20`` (later commits change records only) on release 1.4's
layout of r31, with the four-state runs
at 842 ps and the sign-off command with ``-D grade=842``. It took 43 minutes
21 seconds and recorded its figures under ``halyard_alf_eco-842``.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 272 s
    PASS  frozen       3 of 3 items passed, 282 s
    PASS  bench        16 of 16 items passed, 546 s
    PASS  rtl          7 of 7 items passed, 1741 s
            note: not a full proof: 19 of 48358 compare points rest on 20000 random cycles (spare_19_flop_1, spare_20_flop_1, spare_21_flop_1 and 16 more)
    PASS  drc          3 of 3 items passed, 1761 s
    PASS  equiv        6 of 6 items passed, 1902 s
    PASS  mutants      2 of 2 items passed, 2317 s
    PASS  gatesim      24 of 24 items passed, 2386 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS halyard_alf_eco-842: 30 passed; not applicable: antenna, levels, faults, record

Every figure equals release 1.3's at 842 ps (r28) but coverage, which the
changed RTL moves by a few tenths of a point (lines 99.8% to 99.7%,
branches 99.2% to 99.0%), and the clock power's third decimal. From both
runs' ``report.json`` and final DEFs, by ``scripts/compare_runs.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r33
   * - Setup, func at SS (ps)
     - +112.7
     - +112.7
   * - Hold, func at SS (ps)
     - +14.5
     - +14.5
   * - Setup, func at TT (ps)
     - +153.8
     - +153.8
   * - Hold, func at TT (ps)
     - +14.0
     - +14.0
   * - Setup, func at FF (ps)
     - +172.7
     - +172.7
   * - Hold, func at FF (ps)
     - +7.9
     - +7.9
   * - Setup, shift at SS (ps)
     - +297.0
     - +297.0
   * - Hold, shift at SS (ps)
     - +14.5
     - +14.5
   * - Setup, shift at TT (ps)
     - +465.0
     - +465.0
   * - Hold, shift at TT (ps)
     - +14.0
     - +14.0
   * - Setup, shift at FF (ps)
     - +556.0
     - +556.0
   * - Hold, shift at FF (ps)
     - +7.9
     - +7.9
   * - Clock period (ps)
     - 842
     - 842
   * - Clock latency at SS (ps)
     - 216.1
     - 216.1
   * - Clock skew (ps)
     - 47.8
     - 47.8
   * - Clock slew (ps)
     - 29.6
     - 29.6
   * - Port register skew (ps)
     - 36.5
     - 36.5
   * - Synthesized cells
     - 50,391
     - 48,901
   * - Placed cells
     - 54,883
     - 54,883
   * - Cell area (um2)
     - 10,019.8
     - 10,019.8
   * - Power (mW)
     - 71.96
     - 71.96
   * - Clock power (mW)
     - 8.94
     - 8.95
   * - Sequential power (mW)
     - 10.97
     - 10.97
   * - Combinational power (mW)
     - 4.03
     - 4.03
   * - Memory power (mW)
     - 48.02
     - 48.02
   * - Leakage (mW)
     - 0.98
     - 0.98
   * - IR drop (%)
     - 1.68
     - 1.68
   * - Band throughput (Msample/s)
     - 197.9
     - 197.9
   * - SLVT share of cells
     - 9.8%
     - 9.8%
   * - LVT share of cells
     - 90.2%
     - 90.2%
