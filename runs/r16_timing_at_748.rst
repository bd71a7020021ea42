r16: release 1.1's layout timed at 748 ps
==========================================

Before any layout at the faster grade, the routed layout of r14 (release 1.1,
commit ``b1d5ba6``) was timed at a ``clk`` period of 748 ps (1.3365 GHz),
with the sign-off constraints and derates and the wires that r14's sign-off
extracted. The constraints now take the period from ``CLK_PERIOD_PS`` (842 by
default). The port budgets stay the absolute delays of the specification, so
the band port keeps 547 ps outside the block and 201 ps inside it.

``flow/timing_study.tcl`` wrote every endpoint under +106 ps of setup slack at
SS and under +10 ps of hold slack at FF, and ``scripts/path_classes.py`` sorted
them by class. The commands were::

    CLK_PERIOD_PS=748 STUDY_CORNER=slow STUDY_CHECK=max STUDY_SLACK_MAX=106 \
      STUDY_SPEF=<r14 sign-off>/parasitics/SS.spef FLOW_INPUT=<r14 build>/flow/final.odb ... flow/timing_study.tcl
    python3 scripts/path_classes.py setup_748_SS.tsv --bound 106 --title ...

No endpoint misses at 748 ps. The worst setup slack is +1.3 ps, at the band
input, against +95.3 ps on the same wires at 842 ps. Hold does not depend on
the period and stays at +6.8 ps at FF.

.. list-table:: Setup at SS, release 1.1's layout timed at 748 ps
   :header-rows: 1

   * - Class
     - Under 0
     - Under 106 ps
     - Worst (ps)
     - Worst path
   * - Band port
     - 0
     - 150
     - +1.3
     - ``band_data[122]`` to ``u_front_end.u_band_input.port_data[122]$_DFF_P_/D``
   * - Core port
     - 0
     - 16
     - +46.1
     - ``core_valid`` to ``u_port_start.core_dropped[7]$_DFFE_PP_/D``
   * - Solver port
     - 0
     - 257
     - +29.3
     - ``sol_ready`` to ``u_back_end.u_solver_output.count[1]$_DFF_P_/D``
   * - Clock gate enables
     - 0
     - 1
     - +96.1
     - ``u_clk_reset_sync.stage3$_DFF_P_/QN`` to ``u_front_end.u_tap_former.g_slot[1].u_slot_gate.u_icg/ENA``
   * - Memory read
     - 0
     - 138
     - +34.6
     - ``u_back_end.u_accumulator.g_lane[0].u_memory.u_ram/rd_out[145]`` to ``u_back_end.u_accumulator.g_lane[0].u_lane.write_data[187]$_DFF_P_/D``
   * - Multiply stages
     - 0
     - 6
     - +74.2
     - ``u_mac_array.u_sequencer.sample_energy_q[0]$_DFF_P_/QN`` to ``u_mac_array.u_sequencer.energy_q[22]$_DFF_P_/D``
   * - Classifier and tap former
     - 0
     - 485
     - +10.9
     - ``u_front_end.u_classifier.stage2_magnitude[3][1][1]$_DFF_P_/QN`` to ``u_front_end.u_classifier.gradient_sum[1][15]$_DFF_P_/D``
   * - Window former
     - 0
     - 2
     - +44.0
     - ``u_front_end.u_window_former.block_x[1]$_DFF_P_/QN`` to ``u_front_end.u_window_former.next_skip$_DFFE_PP_/D``
   * - Accumulator lanes
     - 0
     - 78
     - +76.0
     - ``u_back_end.u_accumulator.g_lane[0].u_lane.request_address[5]$_DFFE_PP_/QN`` to ``u_back_end.u_accumulator.g_lane[0].u_lane.request_operand[23]$_DFFE_PP_/D``
   * - Control
     - 0
     - 69
     - +29.0
     - ``u_registers.frame_count_q[0]$_DFF_P_/QN`` to ``u_registers.frame_count_q[31]$_DFF_P_/D``
   * - All
     - 0
     - 1202
     - +1.3
     -

.. list-table:: Hold at FF, release 1.1's layout timed at 748 ps
   :header-rows: 1

   * - Class
     - Under 0
     - Under 10 ps
     - Worst (ps)
     - Worst path
   * - Register port
     - 0
     - 13
     - +7.1
     - ``csr_wdata[18]`` to ``u_bridge_cfg.held_write_data[18]$_DFFE_PP_/D``
   * - Scan ports and chains
     - 0
     - 66
     - +6.8
     - ``u_mac_array.u_flush.partial_q[445]$_DFF_P_/QN`` to ``u_mac_array.u_flush.partial_q[2273]$_DFF_P_/SI``
   * - All
     - 0
     - 79
     - +6.8
     -

No path into a memory's write data, address or enable lies within 106 ps, so
the table has no memory write class. The one clock gate enable within 106 ps
is the tap former's slot gate, fed from the reset synchronizer at +96.1 ps.

Causes and the fixes to try
---------------------------

Band port
  The worst band path runs from the pin through five hold buffers (127 ps at
  SS) into its port register. The input's earliest arrival is the registers'
  mean clock arrival, and at FF the derates put the port register 29 ps
  after the early reference, so the path needs 43 ps of delay at FF. The hold
  buffers are 2.2 times as slow at SS as at FF. The fix to try is an early
  clock for the band port's input registers from leaf buffers of their own,
  within the clock check's 5% of the mean: each picosecond that the capture
  moves earlier at FF takes about 2.2 ps of hold buffers out at SS, for about
  1.5 ps less capture time at SS.

Solver port
  ``sol_ready`` enables the output beat's 257 registers and the read pointer.
  The fix to try is the flow's own repair aimed at the new period (buffering
  and sizing of the enable's fan-out).

Classifier and tap former
  Adder chains of full adder cells from the second stage's magnitudes into
  the gradient sums, and the first stage's sums behind ``odd_start``. The fix
  to try is the flow's repair aimed at the new period, with the aim kept
  within reach, so that it sizes and swaps threshold voltage on the chains.

Memory read
  The accumulator memories' read data into the lanes' write data. The fix to
  try is the same repair, and the memories' early clock, which already gives
  the read data 45 ps.

Control, core port, window former, multiply stages, accumulator lanes
  Between +29 and +76 ps. The frame counter's 32-bit increment is the worst
  control path. These are left to the flow's repair at the new period.

Hold at FF
  The scan chain's shortest links and the register port's inputs, each padded
  to the flow's 7 ps aim. They are not affected by the period.

The RTL is not changed for any class: no path misses, and the flow's repair has
not yet seen 748 ps.
