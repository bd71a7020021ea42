{
  "top": "halyard_alf",
  "files": [
    "rtl/alf_sync.sv",
    "rtl/alf_reset_sync.sv",
    "rtl/alf_clock_gate.sv",
    "rtl/alf_sram_256x64.sv",
    "rtl/alf_sram_256x256.sv",
    "rtl/alf_acc_lane.sv",
    "rtl/alf_accumulator.sv",
    "rtl/alf_back_end.sv",
    "rtl/alf_band_input.sv",
    "rtl/alf_classifier.sv",
    "rtl/alf_core_input.sv",
    "rtl/alf_csr_bridge_cfg.sv",
    "rtl/alf_csr_bridge_clk.sv",
    "rtl/alf_flush.sv",
    "rtl/alf_frame_control.sv",
    "rtl/alf_port_start.sv",
    "rtl/alf_front_end.sv",
    "rtl/alf_input_buffer.sv",
    "rtl/alf_mac_array.sv",
    "rtl/alf_mac_column.sv",
    "rtl/alf_mac_sequencer.sv",
    "rtl/alf_registers.sv",
    "rtl/alf_solver_output.sv",
    "rtl/alf_tap_former.sv",
    "rtl/alf_window_former.sv",
    "rtl/halyard_alf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.748,
      "target_ns": 0.748
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halyard_alf_tb",
    "files": [
      "tb/halyard_alf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=pictures +seed=2 +verilator+rand+reset+2",
      "+test=two_frames +case=two_frames +seed=5 +verilator+rand+reset+2",
      "+test=collide +case=collide +seed=6 +verilator+rand+reset+2",
      "+test=gaps +case=two_frames +seed=7 +verilator+rand+reset+2",
      "+test=reset_clk +case=collide +seed=8 +verilator+rand+reset+2",
      "+test=reset_cfg +case=collide +seed=9 +verilator+rand+reset+2",
      "+test=reset_both +case=collide +seed=10 +verilator+rand+reset+2",
      "+test=reset_sweep +case=collide +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
      "+test=malformed +case=malformed +seed=11 +verilator+rand+reset+2",
      "+test=registers +case=two_frames +seed=12 +verilator+rand+reset+2",
      "+test=resync_all +seed=13 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/halyard_alf.sdc",
      "constraints/halyard_alf_resets.sdc"
    ]
  },
  "goal": {
    "figure": "band_msamples_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.266, Versatile video coding"
    ]
  }
}
