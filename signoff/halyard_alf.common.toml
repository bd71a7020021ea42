# Halyard-ALF settings that the sign-off and the hand-off check share

# Modes
# Each mode sets CLK_PERIOD_PS for the constraints, so that they take the grade's period whatever the caller exports.
[[mode]]
name = "func"
sdc = ["constraints/halyard_alf.sdc", "constraints/halyard_alf_resets.sdc"]
vars = { MODE = "func", CLK_PERIOD_PS = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/halyard_alf.sdc", "constraints/halyard_alf_resets.sdc"]
vars = { MODE = "shift", CLK_PERIOD_PS = "$grade" }

# Drivers and loads at every port; the specification names none, so these
# stand for a buffer of the seam router and a short wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in the shift mode, at the south edge's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Memories, with models that write the new word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Reserved bits of the beats and registers
[[allow]]
what = "constant_output"
names = ["sol_data[253]", "sol_data[254]", "sol_data[255]"]
reason = "reserved bits of the solver beat, which the interface description fixes at 0"

[[allow]]
what = "unread_input"
names = ["core_data[63]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[29]", "csr_wdata[30]"]
reason = "reserved bits of the core sum beat and of the register writes, which the interface description ignores"

# Register bridge crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_cfg.request_q", "u_bridge_clk.acknowledge_q"]
reason = "request and acknowledge levels of the four-phase register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_cfg.held_write", "u_bridge_cfg.held_address", "u_bridge_cfg.held_write_data", "u_bridge_clk.held_read_data"]
reason = "held stable by the request or acknowledge level whose synchronized copy enables their capture"

# Resets and their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronized resets off, and the tester holds the reset pins inactive"

# Registers that do not pair one to one with the RTL
[[retimed]]
registers = ["u_mac_array.u_sequencer.phase_q"]
reason = "the layout copies each phase bit for its loads in the columns, so the bit has several partners; the equivalence check (make equiv) pairs the copies and proves the placed netlist equal to the RTL"

[[retimed]]
registers = ["u_front_end.u_classifier.counted", "u_front_end.u_classifier.stage1_counted", "u_front_end.u_classifier.stage2_negative", "u_front_end.u_classifier.stage2_magnitude", "u_front_end.u_classifier.gradient_sum"]
reason = "synthesis names the bits of the unpacked arrays counted, stage2_negative and stage2_magnitude by element and the RTL check by packed row, so they pair with other elements or with none, and stage1_counted and gradient_sum read them; the equivalence check (make equiv) proves the placed netlist equal to the RTL"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Power at the workload run, 15% of release 1.0's power outside the memories below its 86.9 mW
[[goal]]
figure = "power_mw"
max = 81.0
