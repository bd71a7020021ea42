# Halyard-ALF release 1.4, 748 ps grade
design = "designs/halyard_alf_eco.json"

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
