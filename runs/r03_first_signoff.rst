r03: first routed layout and whole sign-off
===========================================

The first pass took the design of commit ``e8d5340`` (RTL at 12 columns)
through the clock tree, routing, fill and the GDS merge with ``make layout``,
and then ran the whole ``signoff run signoff/halyard_alf.toml -j 8`` on it
(flow scripts of commit ``7da12a5``; run folder ``build/signoff/full1``). The
layout stages took about 1.5 minutes on 8 threads, the sign-off 30 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +79.8 / +152.8 / +175.9 ps
   * - Hold slack, func, SS / TT / FF
     - +19.5 / +10.6 / +3.7 ps
   * - Setup slack, shift, SS
     - +247.8 ps
   * - Clock latency and skew at SS, clock slew at TT
     - 207 ps, 17.6 ps, 28.9 ps
   * - Placed cells, cell area, utilization
     - 59,397, 10,188 um2, 59.8%
   * - Router violations, DRC beyond the stock rules
     - 0, 0 (45,204 markers in 15 rules that stock blocks also break)
   * - Power at the workload, static IR drop
     - 87.1 mW, 1.74% (12.2 mV)
   * - Coverage, mutants
     - 99.7% lines, 99.0% branches; 100% and 95% caught

Verdict: SIGNOFF FAIL, 25 checks passed. The four that failed, and what
followed:

.. code-block:: text

    FAIL  structure    fail constant_output: ... sol_data[253], sol_data[254], sol_data[255]
                       fail unread_input: 6 unread inputs ... core_data[63], csr_wdata[13] ...
    FAIL  crossings    fail reset/rst_n: rst_n reaches u_mac_array.g_column[0].u_column.
                       u_accumulate_gate.u_icg.ENA, which is no flip-flop ... and 1022 more
    FAIL  rtl          fail registers: 1730 of 15471 registers' next states differ from the RTL
    ERROR record       runs/signoff.csv has no row for halyard_alf

* structure: the bits are the reserved bits of the beats and registers. They
  are now listed under ``[[allow]]`` with that reason, and the check passes.
* crossings: the reset synchronizer's output, cleared asynchronously, fed the
  column clock gates' enables and about a thousand synchronous resets, and
  synthesis had merged the test-mode reset bypass into that logic. A third,
  plain synchronizer stage now gives the logic a reset that changes only on a
  clock edge, test mode holds the synchronized resets off, and the handshake
  outputs take the reset pins directly. On the layout of commit ``816fd45``
  the crossings and structure checks pass (``--only crossings,structure``).
  The ready edge after ``rst_n`` moved from the 253rd to the 254th.
* rtl: most unmatched registers are in the column operand registers, the
  tap former and the classifier, which synthesis restructures. This stays
  open until the equivalence of the placed netlist with the RTL is proved.
* record: written by the next whole run that is kept.
