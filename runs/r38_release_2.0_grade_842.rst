r38: release 2.0's 842 ps grade
===============================

``make signoff GRADE=842 SIGNOFF_FLAGS=--record`` ran on the working tree
of commit ``db153fe``, whose layout is run r36's (the same final DEF as the
release run r37), and judged it with ``-D grade=842``. It took 60 minutes
43 seconds, the project's steps included, beside two DRC draws.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 268 s
    PASS  ir           2 of 2 items passed, 1398 s
    PASS  equiv        6 of 6 items passed, 1451 s
    PASS  drc          3 of 3 items passed, 1847 s
    PASS  rtl          7 of 7 items passed, 2036 s
    PASS  power        4 of 4 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 2507 s
    PASS  gatesim      24 of 24 items passed, 2534 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS halyard_alf-842: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``goals`` check held release 2.0's goals at 842 ps: clock power at most
7.3 mW and power at most 70.5 mW.

.. list-table::
   :header-rows: 1

   * - Figure at 842 ps
     - 1.4 (r33)
     - 2.0 (r38)
   * - Setup at SS, TT, FF, ``func``
     - +112.7, +153.8, +172.7 ps
     - +124.5, +162.3, +184.7 ps
   * - Hold at FF and SS
     - +7.9, +14.5 ps
     - +8.4, +21.0 ps
   * - ``shift``: setup at SS, hold at FF
     - +297.0, +7.9 ps
     - +297.5, +8.4 ps
   * - Port register skew (at most 42.1 ps)
     - 36.5 ps
     - 31.4 ps
   * - Power, clock power
     - 71.96, 8.95 mW
     - 70.15, 7.02 mW
   * - Band throughput
     - 197.9 Msample/s
     - 197.9 Msample/s
   * - Static IR drop on VDD
     - 1.68%
     - 1.56%
   * - Clock latency at SS, skew, slew
     - 216.1, 47.8, 29.6 ps
     - 195.4, 41.1, 37.4 ps
   * - Coverage
     - 99.7% and 99.0%
     - 99.7% and 99.0%
