# Halyard-ALF release 1.4, 842 ps grade
name = "halyard_alf_eco-842"
design = "designs/halyard_alf_eco_842.json"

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
