# Halyard-ALF: the specification's limits for the flat block
kind = "block"
kit = "asap7"

# Planned size is 50,000 placed cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for static IR drop
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x256 = 8.0

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Band input, north edge
[[timing.port]]
name = "band_*"
modes = ["func"]
input_ns = [0.0, 0.547]
output_ns = [0.0, 0.547]

# Core sums input, west edge
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Solver output, east edge
[[timing.port]]
name = "sol_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Register port on cfg_clk, south edge
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Resets on cfg_clk, south edge
[[timing.port]]
name = "*rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]

# Sustained band throughput of the workload run, in Msample/s
[[goal]]
figure = "bench_band_msamples_per_s"
min = 138.0

# Outline fixed at RTL freeze: 53% utilization in a 1.2:1 core of
# 193.968 x 161.46 um, die 198.288 x 165.78 um
[[goal]]
figure = "die_area_um2"
min = 32872.0
max = 32872.4
