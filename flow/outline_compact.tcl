# Halyard-ALF compact derivative: the settings of flow/settings.tcl that its outline changes
# The specification's section "Compact derivative" gives the plan and the reasons. Every other setting is release
# 2.0's, and the memories, channels, pins, straps, clock tree and spare cells follow the same rules from the new edges.

# Outline: 60% utilisation of the freeze candidate's synthesized cell and memory area in a 1.2:1 core
set utilisation 0.60
set aspect_ratio 1.2
set core_width 182.304
set core_height 151.74

# Pins in release 2.0's order along each edge, from its abstract
set pin_order_view views/halyard_alf.lef
