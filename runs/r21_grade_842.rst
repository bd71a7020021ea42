r21: the 842 ps grade on release 1.2's layout
=============================================

The layout of release 1.2 (run r19, final DEF SHA-256 ``2a0b5bff``) was timed
at 842 ps by the sign-off command's timing checks, in a clone of commit
``81cf20a`` whose ``build/`` folder held that layout, with an output folder of
its own::

    CLK_PERIOD_PS=842 signoff run signoff/halyard_alf.toml --only timing -j 4 --out <folder of r21>

The constraints then create ``clk`` at 842 ps, bound the crossings to 842 ps
and give the scan ports a quarter of it (210 ps), while every port budget
stays the same absolute delay. It took 10 minutes 49 seconds.

.. code-block:: text

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  sdc          20 of 21 items passed
            fail target/clk: 0.842 ns (at most 0.748), the shortest period of any mode, against the design's target_ns
    figures: period_ns=0.842 setup_slack_ns=0.10989 hold_slack_ns=0.001835 ...
    SIGNOFF FAIL halyard_alf (not signed off): 7 passed; failed: sdc; not run: ...

The one failed item holds the run's period to ``design.json``'s target of
748 ps, the faster grade's, which a run at 842 ps cannot meet. Every other
item of the sdc check passed: periods, uncertainty, derates, port budgets,
drivers and loads against the limits, whose longest ``clk`` period is 842 ps.
The 842 ps grade therefore rests on the slack, clocks, electrical, corners,
parasitics, constrained and exceptions checks of this run, not on a sign-off
verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - 842 ps (r21)
     - 748 ps (r19)
   * - Setup, func, SS / TT / FF (ps)
     - +109.9 / +155.9 / +176.3
     - +15.9 / +61.9 / +82.3
   * - Hold, func, FF / TT / SS (ps)
     - +1.8 / +8.6 / +13.0
     - +1.8 / +8.6 / +13.0
   * - Setup, shift, SS (ps)
     - +301.0
     - +207.0
   * - Port register skew, SS (ps)
     - 32.0 (at most 42.1)
     - 32.0 (at most 37.4)
   * - Clock latency at SS, skew, slew (ps)
     - 206.2, 47.2, 37.2
     - 206.2, 47.2, 37.2

Hold and the clock figures do not depend on the period. Setup gains the
94 ps of period on every path, the port paths included, since their budgets
are absolute delays: the band port's +15.9 ps at 748 ps becomes +109.9 ps.
