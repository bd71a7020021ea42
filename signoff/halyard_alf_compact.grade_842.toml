# Halyard-ALF compact derivative, 842 ps grade, with release 2.0's power goals
name = "halyard_alf_compact-842"
design = "designs/halyard_alf_842.json"

# Scan ports in the functional mode, where they carry nothing: a quarter of the period, in whole picoseconds as the
# constraints set it
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.210]
output_ns = [0.0, 0.210]

# Period of the grade
[[goal]]
figure = "period_ns"
max = 0.842

# Power at the workload run, typical corner, on the 748 ps layout
[[goal]]
figure = "clock_power_mw"
max = 7.3

[[goal]]
figure = "power_mw"
max = 70.5
