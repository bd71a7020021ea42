r28: sign-off of the 842 ps grade on release 1.3's layout
=========================================================

``make signoff GRADE=842 SIGNOFF_FLAGS=--record`` ran in r27's clone of
commit ``b1a59b1``, on the layout built at 748 ps, after the release run. No
layout stage ran again. The sign-off command ran with ``-D grade=842``,
under the name ``halyard_alf-842``, with ``designs/halyard_alf_842.json``
(clk period and target 0.842 ns), the scan ports' quarter-period budget of
210 ps and a period goal of 842 ps; every bench run, the power check's
workload and the four-state run took 842 ps. It took 44 minutes 11 seconds.

.. code-block:: text

    PASS  sdc          21 of 21 items passed
    PASS  slack        42 of 42 items passed, 338 s
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed, 1466 s
    PASS  drc          3 of 3 items passed, 1496 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS halyard_alf-842: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run r21's one failure, the sdc item ``target/clk``, passes now against the
grade's own target. The run recorded its figures under the name
``halyard_alf-842`` in ``runs/signoff.csv``, apart from the 748 ps grade's
rows. Every check that the 748 ps grade has was judged at 842 ps, so no item
was left out; frozen, antenna, levels and faults have nothing to judge in
either grade.

.. list-table:: The 842 ps grade on the same layout (run r28)
   :header-rows: 1

   * - Target
     - Required
     - 842 ps (r28)
   * - ``clk`` setup at SS, 5% OCV, 25 ps uncertainty
     - slack at least 0 at 842 ps
     - +112.7 ps (TT +153.8, FF +172.7)
   * - Hold at FF (and SS), 8 ps uncertainty
     - slack at least 0
     - +7.9 ps (SS +14.5)
   * - ``shift`` mode at 100 MHz
     - slack at least 0
     - setup +297.0 ps at SS, hold +7.9 ps at FF
   * - Port register skew
     - at most 5% of the period (42.1 ps)
     - 36.5 ps
   * - Power at the workload run, typical corner
     - at most 81.0 mW
     - 72.0 mW (clock 8.9)
   * - Band throughput
     - at least 138 Msample/s
     - 197.9 Msample/s
   * - Static IR drop per rail
     - within 3%
     - 1.68% on VDD
   * - Clock latency, skew and slew
     - slew at most 60 ps
     - 216.1 ps at SS, 47.8 ps, 29.6 ps
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants caught
     - 99.8% and 99.2%; 100% and 95%
   * - Period goal
     - at most 842 ps
     - 0.842 (at most 0.842)

The hand-off views are the same for both grades and sign-off's ``rebuilt``
check found them equal. Hold, skew and slew equal the 748 ps grade's, since
the layout and the hold budgets are the same.
