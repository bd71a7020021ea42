# Halyard-ALF compact derivative, 748 ps grade, with release 2.0's power goals
design = "design.json"

# Scan ports in the functional mode, where they carry nothing: a quarter of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.187]
output_ns = [0.0, 0.187]

# Period of the grade; the limits allow 842 ps at most
[[goal]]
figure = "period_ns"
max = 0.748

# Power at the workload run, typical corner, after the clock tree's skew bound was set above the tree builder's own
# reserve for routing
[[goal]]
figure = "clock_power_mw"
max = 8.2

[[goal]]
figure = "power_mw"
max = 75.5
