r19: whole sign-off at 748 ps, with the stages held
===================================================

CI failed on the layout of r18: at legal placement the multiply stage read
549.6 ps against 458.1 ps for the select stage, 20% apart, and the
placement rules that ``make test`` checks allow 10%. ``make signoff`` ran only
the routed rules, where the stages had been repaired again, so r18 passed with
the placement's rule broken. The stage repair at legal placement had brought
the multiply stage to 481 ps, and the repair of the rest, with only the
stages' original cells held, then sized the buffers that the first repair had
added on a register's fan-out down for area. The second repair now holds the
stages' cells as they stand after the first (``49fd43c``), and ``make
signoff`` runs the placement rules too. The legal placement's stages then
read 458.2, 481.8 and 475.8 ps. The layout changed with it, so its hand-off
views and the integration constraints' register arrivals were renewed
(``1c38cfa``), and the whole sign-off ran again.

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``1c38cfa`` with an empty ``build/`` folder and took 47 minutes 8 seconds.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 616 s
    PASS  sdc          21 of 21 items passed, 616 s
    PASS  power        4 of 4 items passed, 845 s
    PASS  rtl          7 of 7 items passed, 1071 s
            note: not a full proof: 12 of 48328 compare points rest on 20000 random cycles (u_front_end.u_classifier.gradient_sum[0][12], ...)
    PASS  drc          3 of 3 items passed, 1351 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
            note: 47682 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1592 s
            note: survivor 100 (control): rtl/halyard_alf.sv:329: u_back_end.u_accumulator.g_lane[0].u_lane.reset stuck at 0 in 'reset | clearing', in the logic of u_bridge_clk.hold_off
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_band_msamples_per_s=222.8 ... cell_area_um2=9902.4 ... power_mw=76.694 period_ns=0.748 setup_slack_ns=0.015888 hold_slack_ns=0.001835
    SIGNOFF PASS halyard_alf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own steps in the same make run:

.. code-block:: text

    Layout rules of build/flow/legalize.def and build/flow/reports/mac_stages.rpt: all checks passed
      PASS: worst stage delays lie within 10% of each other (5.1% apart)
    Layout rules of build/flow/final.def and build/flow/reports/mac_stages_routed.rpt: all checks passed
      PASS: worst stage delays lie within 10% of each other (2.5% apart)
      PASS: SLVT cells are at most 32% of the cells (5202 of 54219, 9.6%)
    12 passed, 0 failed
    Gating: slow setup 131.0
    Gating: fast hold 60.9
    Equivalence: layout EQUIVALENT, exit 0, 53 s
    SCAN SHIFT PASS: 16 chains, 15726 flip-flops
    FOURSTATE TEST PASS
    0 of 100 rows failed, tolerance 5 ps
    3 passed, 0 failed   (hold-off proof: the mutant PASS, the two expected failures fail)

The routed stages are 471.0, 482.6 and 478.5 ps. The other notes are those of
r18.

Hold at the ports
-----------------

Sign-off's worst hold is +1.8 ps at FF, on the band input ``band_data[126]``
into its port register, where the layout flow's ECO read +7.2 ps. The flow's
stages read the constraints before the extracted wires, with both corners
loaded, so their port budgets count from another register nearest the mean
than sign-off's; the timing study, which reads the constraints again after
the wires, reads this path at +2.3 ps. On a copy of this run's finished
layout, an ECO that reads the constraints again in the same way saw the
hold at +1.4 ps before its repair and +4.9 ps after it, with setup at
+14.1 ps, and its hold repair then stopped at the 10 ps of setup slack that
it keeps on the band port. That change came after this run and is not in
this release. Hold is positive everywhere, but 225 scan link and scan port
ends and 133 band port ends lie under 10 ps, and the worst under the ECO's
7 ps aim.

Worst path by class
-------------------

``flow/timing_study.tcl`` on r19's final database with the wires of its
sign-off run, sorted by ``scripts/path_classes.py``. It reads the worst setup
path 2.2 ps better than sign-off (+18.1 against +15.9 ps) and the worst hold
0.5 ps better (+2.3 against +1.8 ps), because it picks another reference
register nearest the mean.

.. list-table:: Setup at SS by class, run r19 at 748 ps
   :header-rows: 1

   * - Class
     - Under 0
     - Under 106 ps
     - Worst (ps)
     - Worst path
   * - Band port
     - 0
     - 131
     - +18.1
     - ``band_data[105]`` to ``u_front_end.u_band_input.port_data[105]$_DFF_P_/D``
   * - Core port
     - 0
     - 6
     - +80.4
     - ``core_valid`` to ``u_port_start.core_state[1]$_DFFE_PP_/D``
   * - Solver port
     - 0
     - 89
     - +75.7
     - ``sol_ready`` to ``u_back_end.u_solver_output.output_beat[123]$_DFFE_PP_/D``
   * - Memory read
     - 0
     - 135
     - +48.9
     - ``u_back_end.u_accumulator.g_lane[0].u_memory.u_ram/rd_out[144]`` to ``u_back_end.u_accumulator.g_lane[0].u_lane.write_data[191]$_DFF_P_/D``
   * - Multiply stages
     - 0
     - 2
     - +87.3
     - ``u_mac_array.u_sequencer.sample_energy_q[0]$_DFF_P_/QN`` to ``u_mac_array.u_sequencer.energy_q[23]$_DFF_P_/D``
   * - Classifier and tap former
     - 0
     - 133
     - +40.3
     - ``u_front_end.u_classifier.slice_diagonal[1][0]$_DFF_P_/QN`` to ``u_front_end.u_classifier.product_diagonal[30]$_DFF_P_/D``
   * - Window former
     - 0
     - 2
     - +43.9
     - ``u_front_end.u_window_former.block_x[0]$_DFF_P_/QN`` to ``u_front_end.u_window_former.next_skip$_DFFE_PP_/D``
   * - Control
     - 0
     - 11
     - +69.9
     - ``u_back_end.u_core_input.buffer_count[0]$_DFF_P_/QN`` to ``u_back_end.u_core_input.request_address[7]$_DFFE_PP_/D``
   * - All
     - 0
     - 509
     - +18.1
     -

.. list-table:: Hold at FF by class, run r19
   :header-rows: 1

   * - Class
     - Under 0
     - Under 10 ps
     - Worst (ps)
     - Worst path
   * - Band port
     - 0
     - 133
     - +2.3
     - ``band_data[126]`` to ``u_front_end.u_band_input.port_data[126]$_DFF_P_/D``
   * - Core port
     - 0
     - 4
     - +6.6
     - ``core_data[30]`` to ``u_back_end.u_core_input.port_data[30]$_DFF_P_/D``
   * - Solver port
     - 0
     - 1
     - +9.5
     - ``sol_ready`` to ``u_back_end.u_solver_output.sol_valid$_DFFE_PP_/D``
   * - Register port
     - 0
     - 1
     - +7.4
     - ``csr_wdata[4]`` to ``u_bridge_cfg.held_write_data[4]$_DFFE_PP_/D``
   * - Scan ports and chains
     - 0
     - 225
     - +2.9
     - ``scan_in[12]`` to ``u_back_end.u_accumulator.g_lane[0].u_lane.add_addend[208]$_DFF_P_/SI``
   * - Memory write
     - 0
     - 10
     - +7.8
     - ``u_back_end.u_accumulator.g_lane[0].u_lane.write_data[129]$_DFF_P_/QN`` to ``u_back_end.u_accumulator.g_lane[0].u_memory.u_ram/wd_in[129]``
   * - Classifier and tap former
     - 0
     - 18
     - +8.4
     - ``u_front_end.u_tap_former.stage2_operand[53]$_DFF_P_/QN`` to ``u_front_end.u_tap_former.g_slot[1].operand_q[53]$_DFF_P_/D``
   * - Window former
     - 0
     - 23
     - +8.5
     - ``u_front_end.u_window_former.g_fill_row[6].samples_q[26]$_DFFE_PP_/QN`` to ``u_front_end.u_window_former.g_tap_row[6].samples_q[26]$_DFF_P_/D``
   * - Accumulator lanes
     - 0
     - 5
     - +7.6
     - ``u_back_end.u_accumulator.g_lane[0].u_lane.add_address[0]$_DFF_P_/QN`` to ``u_back_end.u_accumulator.g_lane[0].u_lane.write_address[0]$_DFF_P_/D``
   * - Control
     - 0
     - 58
     - +7.1
     - ``u_mac_array.g_column[0].u_column.ring_q[53]$_DFF_P_/QN`` to ``u_mac_array.u_flush.partial_q[1970]$_DFF_P_/D``
   * - All
     - 0
     - 478
     - +2.3
     -

No path misses. The band port is the worst class for setup and hold. The
solver port, the classifier and the memories' read data, which r16 found
between +10.9 and +34.6 ps at 748 ps on release 1.1's layout, are at +75.7,
+40.3 and +48.9 ps.

Before and after
----------------

Against r14, release 1.1's layout at 842 ps, and r18. The first table is from
``scripts/compare_runs.py`` on the runs, the second from
``scripts/power_groups.py`` on their instance tables; the memories' assumed
28.0 mW is in ``power_mw`` only.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r18
     - r19
   * - Setup, func at SS (ps)
     - +95.6
     - +12.7
     - +15.9
   * - Hold, func at SS (ps)
     - +24.6
     - +18.4
     - +13.0
   * - Setup, func at TT (ps)
     - +151.5
     - +61.8
     - +61.9
   * - Hold, func at TT (ps)
     - +14.4
     - +12.1
     - +8.6
   * - Setup, func at FF (ps)
     - +173.7
     - +83.2
     - +82.3
   * - Hold, func at FF (ps)
     - +6.8
     - +6.6
     - +1.8
   * - Setup, shift at SS (ps)
     - +251.8
     - +210.6
     - +207.0
   * - Hold, shift at SS (ps)
     - +24.6
     - +18.4
     - +13.0
   * - Setup, shift at TT (ps)
     - +431.9
     - +375.6
     - +373.2
   * - Hold, shift at TT (ps)
     - +14.4
     - +12.1
     - +8.6
   * - Setup, shift at FF (ps)
     - +531.3
     - +465.3
     - +463.4
   * - Hold, shift at FF (ps)
     - +6.8
     - +6.6
     - +1.8
   * - Clock period (ps)
     - 842
     - 748
     - 748
   * - Clock latency at SS (ps)
     - 214.2
     - 208.8
     - 206.2
   * - Clock skew (ps)
     - 25.9
     - 48.7
     - 47.2
   * - Clock slew (ps)
     - 30.7
     - 34.9
     - 37.2
   * - Port register skew (ps)
     - 9.0
     - 28.5
     - 32.0
   * - Synthesized cells
     - 48,020
     - 47,645
     - 47,645
   * - Placed cells
     - 53,709
     - 54,186
     - 54,219
   * - Cell area (um2)
     - 9,732.9
     - 9,923.8
     - 9,902.4
   * - Power (mW)
     - 69.64
     - 77.10
     - 76.69
   * - Clock power (mW)
     - 6.57
     - 9.62
     - 9.17
   * - Sequential power (mW)
     - 10.92
     - 12.33
     - 12.32
   * - Combinational power (mW)
     - 4.13
     - 4.72
     - 4.76
   * - Memory power (mW)
     - 48.02
     - 50.43
     - 50.43
   * - Leakage (mW)
     - 0.93
     - 0.98
     - 0.97
   * - IR drop (%)
     - 1.51
     - 1.90
     - 1.86
   * - Band throughput (Msample/s)
     - 197.9
     - 222.8
     - 222.8
   * - SLVT share of cells
     - 7.6%
     - 9.4%
     - 9.6%
   * - LVT share of cells
     - 92.4%
     - 90.6%
     - 90.4%

.. list-table::
   :header-rows: 1

   * - Group, mW (instances)
     - r14
     - r18
     - r19
   * - Memories (instances)
     - 20.02 (6)
     - 22.43 (6)
     - 22.43 (6)
   * - Flip-flops
     - 10.92 (15,733)
     - 12.33 (15,732)
     - 12.32 (15,732)
   * - Clock tree buffers
     - 5.99 (722)
     - 8.97 (1,174)
     - 8.47 (1,141)
   * - Clock gates
     - 0.58 (133)
     - 0.65 (133)
     - 0.70 (133)
   * - Other logic
     - 4.13 (37,121)
     - 4.72 (37,147)
     - 4.76 (37,213)
   * - Sum of the instances
     - 41.64
     - 49.10
     - 48.69
   * - ``power_mw``
     - 69.64
     - 77.10
     - 76.69
   * - ``clock_power_mw``
     - 6.57
     - 9.62
     - 9.17
   * - ``sequential_power_mw``
     - 10.92
     - 12.33
     - 12.32
   * - ``combinational_power_mw``
     - 4.13
     - 4.72
     - 4.76
   * - ``leakage_power_mw``
     - 0.93
     - 0.98
     - 0.97

The worst port slack of each group comes from the flat timing of the
hand-off check in each run (OpenSTA on the routed netlist with its extracted
wires and the sign-off constraints). The scan ports' budget is a quarter of
the period, 210 ps at 842 ps and 187 ps at 748 ps.

.. list-table:: Worst port slack by group, func mode, setup at SS and hold at FF, ps
   :header-rows: 1

   * - Ports
     - Setup r14 (842 ps)
     - Setup r19 (748 ps)
     - Hold r14
     - Hold r19
   * - band inputs
     - +97.2
     - +16.2
     - +9.4
     - +2.5
   * - band outputs
     - +140.2
     - +71.0
     - +59.5
     - +37.7
   * - core inputs
     - +148.8
     - +78.7
     - +12.6
     - +6.9
   * - core outputs
     - +279.6
     - +214.7
     - +79.2
     - +64.3
   * - solver inputs
     - +125.2
     - +74.3
     - +23.3
     - +9.7
   * - solver outputs
     - +255.9
     - +183.4
     - +42.4
     - +39.4
   * - register inputs
     - +2142.0
     - +2148.2
     - +7.1
     - +7.4
   * - register outputs
     - +2307.5
     - +2328.6
     - +42.6
     - +42.3
   * - scan inputs
     - +329.8
     - +146.2
     - +19.0
     - +3.2
   * - scan outputs
     - +267.5
     - +214.7
     - +67.9
     - +66.8

Power rose by 7.05 mW to 76.69 mW, under the goal of 81.0 mW. At the same
activity per cycle the dynamic power scales with the clock, by 12.6%, which
accounts for the memories (20.02 to 22.43 mW), the flip-flops and the other
logic. The clock tree's buffers rose by 41%, from 5.99 to 8.47 mW, because
the tree builder made about 1,130 buffers for ``clk`` instead of 712 (r17),
and they include the band port's nine early clock buffers. The port
registers' skew of 32.0 ps and the clock skew of 47.2 ps come from the band
port's early clock, within the clock check's 37.4 ps. IR drop rose from
1.51% to 1.86% of VDD with the power.

Four memories are clocked 30 to 31 ps ahead of the free registers' mean at
the clock tree stage, and the input buffer's two memories of the second half
3 ps behind it (table "Memory clock advance" of the physical figures), where
r14 had all six 33 to 49 ps ahead. Those two memories' buffers hang on the
same tree net as the band port's nine leaf buffers, whose load and long
wires delay that net's far end, while the memories' step reads the arrival
at its driver. On r18's layout, where four memories shared such a net, a
layout that kept the memories off the band port's nets put them 2 to 9 ps
ahead, with 0.5 ps less setup and 130 more cells, and was not kept. The
memories' inputs meet hold with buffers.
