# Halyard-ALF compact derivative: release 2.0's block in the smaller outline, a layout of its own
include = ["signoff/halyard_alf_compact.limits.toml", "signoff/halyard_alf.common.toml", "signoff/halyard_alf_compact.grade_$grade.toml"]

# Speed grade, the clk period in ps: 748 unless -D grade=842 is given
[vars]
grade = "748"

# The netlist after the spares stage stands for the synthesized netlist, as a back end's step that adds registers:
# the synthesized netlist with its flip-flops swapped for their scan twins and the spare cell islands added, so that
# equiv pairs the spare flip-flops, which it could not decide unpaired. rtl compares the final netlist with the RTL.
[files]
synth = "build/compact/flow/spares.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# Hand-off views, committed and rebuilt from the routed layout by make handoff
[[rebuilt]]
committed = "views/compact/halyard_alf.lef"
built = "build/compact/handoff/halyard_alf.lef"

[[rebuilt]]
committed = "views/compact/halyard_alf_SS.lib"
built = "build/compact/handoff/halyard_alf_SS.lib"

[[rebuilt]]
committed = "views/compact/halyard_alf_FF.lib"
built = "build/compact/handoff/halyard_alf_FF.lib"

[[rebuilt]]
committed = "views/compact/halyard_alf_shift_SS.lib"
built = "build/compact/handoff/halyard_alf_shift_SS.lib"

[[rebuilt]]
committed = "views/compact/halyard_alf_shift_FF.lib"
built = "build/compact/handoff/halyard_alf_shift_FF.lib"
