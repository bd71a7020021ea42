r05: whole sign-off of the routed layout
========================================

The layout was built from commit ``015984a`` (RTL of ``816fd45``, flow of
``5f6be29``) with ``make signoff`` in a clean clone, which also ran the
routed checks, the scan shift and four-state runs. The whole
``signoff run signoff/halyard_alf.toml -j 8`` then ran twice on it: once at
``015984a`` (run folder ``build/signoff/full``, 35 minutes) and once at
``a533251`` (``build/signoff/full2``, 22 minutes), after the units whose
registers synthesis restructures were listed under ``[[retimed]]`` and the
main figures were recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +91.4 / +149.5 / +176.9 ps
   * - Hold slack, func, SS / TT / FF
     - +22.7 / +13.4 / +6.2 ps
   * - Setup slack, shift, SS; hold, shift, FF
     - +308.8 ps, +6.2 ps
   * - Clock latency and skew at SS, clock slew at TT, port register skew
     - 190 ps, 16.8 ps, 30.1 ps, 6.3 ps
   * - Synthesized cells, placed cells, cell area, utilization
     - 50,317, 56,095, 9,930 um2, 59.0%
   * - Router violations, DRC beyond the stock rules, LVS
     - 0, 0 (45,101 markers in 14 rules that stock blocks also break), pass
   * - Power at the workload, static IR drop
     - 85.5 mW, 1.74% (12.2 mV)
   * - Coverage, mutants
     - 99.7% lines, 99.2% branches; 100% and 95% caught
   * - Routed stage delays at SS (select, multiply, accumulate)
     - 458.8, 469.3, 469.0 ps, 2.3% apart
   * - Operand, phase and stall registers, SLVT share
     - at most 16 loads each, 7.1%

Before and after the two fixes between r03 and r05:

.. list-table::
   :header-rows: 1

   * - Check
     - r03
     - r05 (``full2``)
   * - structure
     - FAIL, reserved bits unlisted
     - PASS
   * - crossings
     - FAIL, rst_n reaches the clock gate enables
     - PASS
   * - rtl
     - FAIL, 1,730 registers' next states differ
     - PASS, 234 of 48,229 points rest on 20,000 random cycles
   * - record
     - ERROR, no row
     - FAIL, 9 figures not recorded
   * - every other check
     - 25 passed
     - 28 passed

The last line of ``full2``:

.. code-block:: text

    FAIL  record       9 of 10 items passed, 0 s
            fail listed: 9 figures are not in runs/signoff.csv (--record writes them):
            bench_band_msamples_per_s, bench_cycles, bench_steady_from_ns, ...
    SIGNOFF FAIL halyard_alf (not signed off): 28 passed; failed: record

The recorded figures came from a run of some checks with ``--record``
(``rtl, slack, placement, routing, power``), which writes only those checks'
figures. A whole run with ``--record`` writes the rest. The ``rtl`` check
rests on the equivalence that ``make equiv`` proves for the units listed
under ``[[retimed]]``, and on random cycles for 234 compare points.

Not run or not judged: antenna rules (the kit has none), the memories'
layout (black boxes), and timing on paths through the memories beyond their
typical views, derated by 10%.

r06: the same layout with every figure recorded
-----------------------------------------------

A third whole run, ``signoff run signoff/halyard_alf.toml -j 8 --record`` at
commit ``a533251`` (``build/signoff/full3``, 22 minutes), wrote all 17 main
figures to ``runs/signoff.csv`` and ended:

.. code-block:: text

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS halyard_alf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of ``full2`` above.
