r10: whole sign-off at the fixed outline, with the port start RTL
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``099bbc1`` with an empty ``build/`` folder. It synthesized the RTL of
``1b07959`` (the port start and resynchronization of the input ports), built
the layout at the outline fixed at RTL freeze, with the new ECO stage, ran the
project's routed checks and their tests, the equivalence of the placed
netlist, the scan shift and four-state runs, the hand-off views and their
timing check, the formal proof of the bridge's hold-off mutant, and then
``signoff run signoff/halyard_alf.toml -j 8 --record``. It took 43 minutes 54
seconds, the sign-off command 28 minutes of it.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 297 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1652 s
            note: survivor 105 (control): rtl/halyard_alf.sv:325: u_back_end.u_accumulator.g_lane[0].u_lane.reset stuck at 0 in 'reset | clearing', in the logic of u_bridge_clk.hold_off
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS halyard_alf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks in the same run:

.. code-block:: text

    PASS: worst stage delays lie within 10% of each other (2.7% apart)
    PASS: no operand, phase or stall register drives over 16 loads (at most 16)
    PASS: SLVT cells are at most 32% of the cells (4852 of 56549, 8.6%)
    PASS: placed utilisation stays under 63% (59.2%)
    12 passed, 0 failed
    Equivalence: the placed netlist equals the RTL
    SCAN SHIFT PASS: 16 chains, 15724 flip-flops
    FOURSTATE TEST PASS
    0 of 100 rows failed, tolerance 5 ps
    == reset_term_removed: hold_off (clearing) against the original, expecting PASS
       prove: PASS after 395 s
    == reset_term_short_resets: hold_off (clearing) against the original, expecting FAIL
       prove: FAIL after 29 s
    == stuck_at_zero: hold_off (1'b0) against the original, expecting FAIL
       prove: FAIL after 18 s
    3 passed, 0 failed

The main figures, against r06 (the layout of ``015984a``, before the port
start RTL, the fixed outline and the ECO stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r10
   * - Setup slack, func, SS / TT / FF
     - +91.4 / +149.5 / +176.9 ps
     - +90.9 / +139.2 / +162.9 ps
   * - Hold slack, func, SS / TT / FF
     - +22.7 / +13.4 / +6.2 ps
     - +23.1 / +12.7 / +6.5 ps
   * - Setup slack, shift, SS
     - +308.8 ps
     - +275.5 ps
   * - Clock latency at SS, skew, clock slew at TT, port register skew
     - 190 ps, 16.8 ps, 30.1 ps, 6.3 ps
     - 197.4 ps, 24.5 ps, 27.2 ps, 15.5 ps
   * - Synthesized cells, placed cells, cell area, utilization
     - 50,317, 56,095, 9,930 um2, 59.0%
     - 50,610, 56,549, 10,008 um2, 59.2%
   * - Die area (goal 32,872.0 to 32,872.4 um2)
     - 32,872.2 um2
     - 32,872.2 um2
   * - Router violations, DRC beyond the stock rules, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Power at the workload, static IR drop on VDD
     - 85.5 mW, 1.74%
     - 86.9 mW, 1.65%
   * - Coverage, mutants
     - 99.7% lines, 99.2% branches; 100% and 95%
     - 99.8% lines, 99.4% branches; 100% and 95%
   * - Routed stage delays at SS (select, multiply, accumulate)
     - 458.8, 469.3, 469.0 ps
     - 468.0, 479.8, 480.7 ps
   * - Band throughput, band run-ahead
     - 197.9 Msample/s, not measured
     - 197.9 Msample/s, 258 beats

The port start logic added about 300 cells. Hold at FF is held to 7 ps by
the ECO stage on the flow's own timing (+7.3 ps), and reads +6.5 ps in
sign-off, which extracts and derates on its own. The one survivor of the
mutation check, the bridge's hold-off without its reset term, is proved
equal to the design from reset by ``make formal-hold-off``, within the
interface's reset rule and over the synchronizers, the bridge, the register
file and the port start unit. The figures on paths through the memories rest
on their typical views and are estimates.

Not run here: the unit testbenches in ``tests/unit``, and the equivalence
fault test, which runs in ``make test``.
