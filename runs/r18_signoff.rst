r18: whole sign-off at 748 ps
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``29a1b52`` with an empty ``build/`` folder. It synthesized the RTL of
release 1.1 at 748 ps, built the layout (the same final DEF as layout h of
r17, byte for byte), ran the project's routed checks and their tests, the
equivalence of the placed netlist, the scan shift and four-state runs, the
hand-off views and their check, the formal proof of the bridge's hold-off
mutant, and then ``signoff run signoff/halyard_alf.toml -j 8 --record``,
which now holds the period goal (``period_ns`` at most 0.748) beside the
power goal. It took 59 minutes 41 seconds.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 281 s
    PASS  clocks       16 of 16 items passed, 1131 s
    PASS  sdc          21 of 21 items passed, 1132 s
    PASS  power        4 of 4 items passed, 1091 s
    PASS  rtl          7 of 7 items passed, 890 s
            note: not a full proof: 10 of 48328 compare points rest on 20000 random cycles (u_front_end.u_classifier.gradient_sum[1][10], ...)
    PASS  drc          3 of 3 items passed, 1733 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
            note: 48191 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1961 s
            note: survivor 100 (control): rtl/halyard_alf.sv:329: u_back_end.u_accumulator.g_lane[0].u_lane.reset stuck at 0 in 'reset | clearing', in the logic of u_bridge_clk.hold_off
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_band_msamples_per_s=222.8 ... power_mw=77.1 period_ns=0.748 setup_slack_ns=0.012663 hold_slack_ns=0.006558
    SIGNOFF PASS halyard_alf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own steps in the same make run:

.. code-block:: text

    PASS: worst stage delays lie within 10% of each other (4.5% apart)
    PASS: SLVT cells are at most 32% of the cells (5111 of 54186, 9.4%)
    12 passed, 0 failed
    Gating: slow setup 156.4
    Gating: fast hold 63.2
    Equivalence: layout EQUIVALENT, exit 0, 58 s
    SCAN SHIFT PASS: 16 chains, 15726 flip-flops
    FOURSTATE TEST PASS
    0 of 100 rows failed, tolerance 5 ps
    3 passed, 0 failed   (hold-off proof: the mutant PASS, the two expected failures fail)

The other notes are those of r14: the shift mode's reset crossing is listed,
not verified, and the mutation check's one survivor is the bridge's hold-off
reset term, which ``make formal-hold-off`` proves equal to the design from
reset. The RTL check's random compare points fell from 22 to 10.

Worst path by class
-------------------

``flow/timing_study.tcl`` on r18's final database with the wires of its
sign-off run, sorted by ``scripts/path_classes.py``. Its worst setup path is
sign-off's (``band_data[124]`` into its port register), but it reads it
1.7 ps better, +14.4 against +12.7 ps, because it picks another register
nearest the mean as the port budgets' reference. Hold matches sign-off's
+6.6 ps to 0.1 ps.

.. list-table:: Setup at SS by class, run r18 at 748 ps
   :header-rows: 1

   * - Class
     - Under 0
     - Under 106 ps
     - Worst (ps)
     - Worst path
   * - Band port
     - 0
     - 131
     - +14.4
     - ``band_data[124]`` to ``u_front_end.u_band_input.port_data[124]$_DFF_P_/D``
   * - Core port
     - 0
     - 18
     - +70.9
     - ``core_valid`` to ``u_port_start.core_state[1]$_DFFE_PP_/D``
   * - Solver port
     - 0
     - 216
     - +69.8
     - ``sol_ready`` to ``u_back_end.u_solver_output.count[1]$_DFF_P_/D``
   * - Memory read
     - 0
     - 148
     - +47.0
     - ``u_back_end.u_accumulator.g_lane[1].u_memory.u_ram/rd_out[96]`` to ``u_back_end.u_accumulator.g_lane[1].u_lane.write_data[137]$_DFF_P_/D``
   * - Multiply stages
     - 0
     - 4
     - +62.1
     - ``u_mac_array.u_sequencer.sample_energy_q[0]$_DFF_P_/QN`` to ``u_mac_array.u_sequencer.energy_q[23]$_DFF_P_/D``
   * - Classifier and tap former
     - 0
     - 131
     - +33.3
     - ``u_front_end.u_classifier.stage2_magnitude[2][3][1]$_DFF_P_/QN`` to ``u_front_end.u_classifier.gradient_sum[3][15]$_DFF_P_/D``
   * - Window former
     - 0
     - 2
     - +43.4
     - ``u_front_end.u_window_former.block_x[0]$_DFF_P_/QN`` to ``u_front_end.u_window_former.next_skip$_DFFE_PP_/D``
   * - Accumulator lanes
     - 0
     - 1
     - +102.3
     - ``u_back_end.u_solver_output.count[0]$_DFF_P_/QN`` to ``u_back_end.u_accumulator.g_lane[1].u_lane.request_operand[18]$_DFFE_PP_/D``
   * - Control
     - 0
     - 12
     - +53.5
     - ``u_registers.frame_count_q[0]$_DFF_P_/QN`` to ``u_registers.frame_count_q[31]$_DFF_P_/D``
   * - All
     - 0
     - 663
     - +14.4
     -

.. list-table:: Hold at FF by class, run r18
   :header-rows: 1

   * - Class
     - Under 0
     - Under 10 ps
     - Worst (ps)
     - Worst path
   * - Band port
     - 0
     - 39
     - +7.7
     - ``band_data[2]`` to ``u_front_end.u_band_input.port_data[2]$_DFF_P_/D``
   * - Register port
     - 0
     - 4
     - +7.1
     - ``csr_wdata[1]`` to ``u_bridge_cfg.held_write_data[1]$_DFFE_PP_/D``
   * - Scan ports and chains
     - 0
     - 252
     - +6.5
     - ``u_mac_array.u_flush.partial_q[2144]$_DFF_P_/QN`` to ``u_mac_array.u_flush.partial_q[2360]$_DFF_P_/SI``
   * - Multiply stages
     - 0
     - 3
     - +8.8
     - ``u_front_end.u_tap_former.g_slot[0].operand_q[96]$_DFF_P_/QN`` to ``u_mac_array.u_sequencer.operand_q[96]$_DFF_P_/D``
   * - Control
     - 0
     - 6
     - +9.0
     - ``u_mac_array.u_sequencer.end_class_q[2]$_DFF_P_/QN`` to ``u_mac_array.u_flush.class_q[2]$_DFF_P_/D``
   * - All
     - 0
     - 304
     - +6.5
     -

No path misses. The band port is still the worst class, with 131 endpoints
under 106 ps. The solver port, the classifier and the memories' read data,
which r16 found between +10.9 and +34.6 ps at 748 ps on release 1.1's
layout, are now at +69.8, +33.3 and +47.0 ps. The worst hold, +6.5 ps, is on
scan links of the flush unit's registers, 0.5 ps under the ECO's 7 ps aim:
the ECO's hold repair reported that it could not bring every end within its
margin, and ended at +6.8 ps in the flow's own timing. The ECO took setup
from +20.8 to +14.5 ps in the flow's timing, with the buffer that it put
back on ``band_valid`` and 35 hold buffers.

Before and after
----------------

Against r14, release 1.1's layout at 842 ps. The first table is from
``scripts/compare_runs.py`` on the two runs, the second from
``scripts/power_groups.py`` on their instance tables; the memories' assumed
28.0 mW is in ``power_mw`` only.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r18
   * - Setup, func at SS (ps)
     - +95.6
     - +12.7
   * - Hold, func at SS (ps)
     - +24.6
     - +18.4
   * - Setup, func at TT (ps)
     - +151.5
     - +61.8
   * - Hold, func at TT (ps)
     - +14.4
     - +12.1
   * - Setup, func at FF (ps)
     - +173.7
     - +83.2
   * - Hold, func at FF (ps)
     - +6.8
     - +6.6
   * - Setup, shift at SS (ps)
     - +251.8
     - +210.6
   * - Hold, shift at SS (ps)
     - +24.6
     - +18.4
   * - Setup, shift at TT (ps)
     - +431.9
     - +375.6
   * - Hold, shift at TT (ps)
     - +14.4
     - +12.1
   * - Setup, shift at FF (ps)
     - +531.3
     - +465.3
   * - Hold, shift at FF (ps)
     - +6.8
     - +6.6
   * - Clock period (ps)
     - 842
     - 748
   * - Clock latency at SS (ps)
     - 214.2
     - 208.8
   * - Clock skew (ps)
     - 25.9
     - 48.7
   * - Clock slew (ps)
     - 30.7
     - 34.9
   * - Port register skew (ps)
     - 9.0
     - 28.5
   * - Synthesized cells
     - 48,020
     - 47,645
   * - Placed cells
     - 53,709
     - 54,186
   * - Cell area (um2)
     - 9,732.9
     - 9,923.8
   * - Power (mW)
     - 69.64
     - 77.10
   * - Clock power (mW)
     - 6.57
     - 9.62
   * - Sequential power (mW)
     - 10.92
     - 12.33
   * - Combinational power (mW)
     - 4.13
     - 4.72
   * - Memory power (mW)
     - 48.02
     - 50.43
   * - Leakage (mW)
     - 0.93
     - 0.98
   * - IR drop (%)
     - 1.51
     - 1.90
   * - Band throughput (Msample/s)
     - 197.9
     - 222.8
   * - SLVT share of cells
     - 7.6%
     - 9.4%
   * - LVT share of cells
     - 92.4%
     - 90.6%

.. list-table::
   :header-rows: 1

   * - Group, mW (instances)
     - r14
     - r18
   * - Memories (instances)
     - 20.02 (6)
     - 22.43 (6)
   * - Flip-flops
     - 10.92 (15,733)
     - 12.33 (15,732)
   * - Clock tree buffers
     - 5.99 (722)
     - 8.97 (1,174)
   * - Clock gates
     - 0.58 (133)
     - 0.65 (133)
   * - Other logic
     - 4.13 (37,121)
     - 4.72 (37,147)
   * - Sum of the instances
     - 41.64
     - 49.10
   * - ``power_mw``
     - 69.64
     - 77.10
   * - ``clock_power_mw``
     - 6.57
     - 9.62
   * - ``sequential_power_mw``
     - 10.92
     - 12.33
   * - ``combinational_power_mw``
     - 4.13
     - 4.72
   * - ``leakage_power_mw``
     - 0.93
     - 0.98

Power rose by 7.46 mW to 77.10 mW, under the goal of 81.0 mW. At the same
activity per cycle the dynamic power scales with the clock, by 12.6%, which
accounts for the memories (20.02 to 22.43 mW), the flip-flops and the other
logic. The clock tree's buffers rose by 50%, from 5.99 to 8.97 mW, because
the tree builder made 1,160 buffers for ``clk`` instead of 712 (r17), and
they include the band port's nine early clock buffers. The port registers'
skew of 28.5 ps and the clock skew of 48.7 ps come from the band port's
early clock, within the clock check's 37.4 ps. IR drop rose from 1.51% to
1.90% of VDD with the power.

The memory clocks are no longer clocked 33 to 49 ps ahead of the registers,
as they were in r14. At the clock tree stage the accumulator memories are
24 ps ahead and the input buffer memories between 7 ps ahead and 8 ps behind
(table "Memory clock advance" of the physical figures), because the band
port's nine leaf buffers hang on the same tree net as four of the memories'
buffers, and its far loads switch 10 to 25 ps later than its driver, which
is where the memories' step reads the arrival. A layout that kept the
memories off the band port's nets put them 2 to 9 ps ahead, with 0.5 ps less
setup and 130 more cells, and was not kept. The memories' inputs meet hold
with buffers, and their read data has +47.0 ps.

CI then ran ``make test`` on this layout and failed: at legal placement the
multiply stage read 549.6 ps against 458.1 ps for the select stage, 20%
apart, where the placement rules allow 10%. ``make signoff`` had run only
the routed rules. Run r19 gives the cause, the fix and the sign-off of the
layout that replaced this one.
