{
  "top": "halyard_alf",
  "files": [
    "rtl/alf_sync.sv",
    "rtl/alf_reset_sync.sv",
    "rtl/alf_clock_gate.sv",
    "rtl/alf_sram_256x64.sv",
    "rtl/alf_sram_256x256.sv",
    "rtl/alf_registers.sv",
    "rtl/alf_csr_bridge_cfg.sv",
    "rtl/alf_csr_bridge_clk.sv",
    "rtl/halyard_alf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.842, "target_ns": 0.842},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "halyard_alf_tb",
    "files": ["tb/halyard_alf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": ["+test=workload +case=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/alf_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/halyard_alf.sdc"]},
  "goal": {"figure": "band_msamples_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T H.266, Versatile video coding"]}
}
