# Halyard-ALF compact derivative: the settings of flow/settings.tcl that its outline changes
# The specification's section "Compact derivative" gives the plan and the reasons. Every other setting is release
# 2.0's, and the memories, channels, pins, straps, clock tree and spare cells follow the same rules from the new edges.

# Outline: 60% utilisation of the freeze candidate's synthesized cell and memory area in a 1.2:1 core
set utilisation 0.60
set aspect_ratio 1.2
set core_width 182.304
set core_height 151.74

# Eastern input buffer pair against the core's east edge, so that the empty north-east rows join the band pin gap
# above the rows north of the accumulators, which the smaller core makes 30% lower
set input_buffer_east_pair edge

# Pins in release 2.0's order along each edge, from its abstract
set pin_order_view views/halyard_alf.lef

# Band port registers' early clock: the branch's window ends under the port register skew limit of 37.4 ps
set early_port_advance 20
set early_port_window 14

# Multiply-accumulate stages pressed to 1.07 times release 2.0's routed select stage (437.8 ps), so that a stage that
# repair leaves at the aim stays within the 10% balance of the fastest
set mac_stage_repair_aim 468

# Islands within 10 um of the band port's valid and ready registers, for a one-gate metal fix on their paths
set spare_near_registers {*u_band_input.port_valid* *u_band_input.ready_q*}
