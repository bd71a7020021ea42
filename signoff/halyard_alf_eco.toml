# Halyard-ALF release 1.4: release 1.3's layout with the metal change of eco/
include = ["signoff/halyard_alf.limits.toml", "signoff/halyard_alf.common.toml", "signoff/halyard_alf_eco.grade_$grade.toml"]

# Speed grade, the clk period in ps: 748 unless -D grade=842 is given
[vars]
grade = "748"

# The resynthesized changed RTL with release 1.3's spare cell islands added, so that equiv pairs the unused spare
# flip-flops by name; rtl compares the final netlist with the changed RTL
[files]
synth = "build/eco/synth/halyard_alf_spares.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Only wires and vias may change: release 1.3's final layout as make rebuilds it is the start
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on release 1.3's base layers, as the specification's section \"Metal-only changes\" allows: no cell, filler or decap added, removed, moved or resized, and the pins and outline kept"

# Hand-off views of release 1.4, committed and rebuilt from the changed layout by make eco-handoff
[[rebuilt]]
committed = "eco/views/halyard_alf.lef"
built = "build/eco/handoff/halyard_alf.lef"

[[rebuilt]]
committed = "eco/views/halyard_alf_SS.lib"
built = "build/eco/handoff/halyard_alf_SS.lib"

[[rebuilt]]
committed = "eco/views/halyard_alf_FF.lib"
built = "build/eco/handoff/halyard_alf_FF.lib"

[[rebuilt]]
committed = "eco/views/halyard_alf_shift_SS.lib"
built = "build/eco/handoff/halyard_alf_shift_SS.lib"

[[rebuilt]]
committed = "eco/views/halyard_alf_shift_FF.lib"
built = "build/eco/handoff/halyard_alf_shift_FF.lib"
