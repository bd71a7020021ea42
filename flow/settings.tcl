# Halyard-ALF layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set vt_tags {L SL}
set vt_names {LVT SLVT}
set macro_masters {fakeram_256x64 fakeram7_256x256}

# Libraries, slow corner for setup and fast corner for hold
proc kit_libraries {corner} {
  global lib_dir vt_names
  set files {}
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libraries [kit_libraries SS]
set fast_libraries [kit_libraries FF]
set macro_libraries [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_tags { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, scan flip-flops come only from the scan swap,
# and the smallest drive strengths crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# Inputs that only a set_max_delay bounds
set asynchronous_inputs {rst_n cfg_rst_n}

# Floorplan
# The outline is fixed at RTL freeze: 53% utilisation of the freeze
# candidate's synthesized cell and memory area in a 1.2:1 core
set utilisation 0.53
set aspect_ratio 1.2
set core_width 193.968
set core_height 161.46
set core_margin 2.16
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set accumulator_channel 16.0
set solver_strip 13.0
set buffer_channel 10.0
set band_pin_gap 40.0
set input_buffer_east_pair centred
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set lowest_layer M1
set highest_layer M7

# Power grid
set supply_pin_layers {M8 M9}
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 5.4 0.300}
set strap_m6 {0.288 5.4 0.513}
set strap_m7 {0.544 10.8 1.0}
set strap_m8 {1.6 21.6 2.0}
set strap_m9 {1.6 21.6 2.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Scan
set scan_chains 16
set cfg_scan_chain 15
set scan_enable_port scan_en
set synchronizer_first_stage {*_sync.stage1*}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_enable_leaf_loads 24
set scan_enable_branch_loads 12

# Placement
set placement_density 0.62
set placement_seed 1
set setup_margin 10

# Spare cells
# Islands of the control logic's cell mix, tied off and held, so that a later fix of a few dozen gates and flip-flops
# in the control units is made in metal and vias alone. The first flip-flop of an island drives the island's clock
# gate enable, and with its data input tied high it shuts the gate at the first clock edge after reset or shift.
set spare_mix {
  flop  SDFHx1_ASAP7_75t_L  2
  gate  ICGx1_ASAP7_75t_L   1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  1
  ao32  AO32x1_ASAP7_75t_L  1
  xor2  XOR2x2_ASAP7_75t_L  1
  xnor2 XNOR2x2_ASAP7_75t_L 1
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  inv   INVx1_ASAP7_75t_L   2
  inv2  INVx2_ASAP7_75t_L   1
  buf   BUFx2_ASAP7_75t_L   1
  buf4  BUFx4_ASAP7_75t_L   1
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low_loads 21
set spare_prefix spare_

# Islands stand on a grid over the standard-cell area, one more at each group of control registers with no island
# near its centre, and one beside any control register still out of reach, away from the memories' halos and from
# bins whose estimated wiring is far above the mean. The reach is the specification's bound on a metal-only
# connection, and the flow covers it with 4 um to spare for the moves of legalization and later repair.
# The count is release 1.3's. Islands beyond those that the grid and reach need go beside the control registers
# farthest from any island.
set spare_count 48
set spare_pitch 21.6
set spare_reach 23.0
set spare_cover 19.0
set spare_control_group 24
set spare_control_near 10.0
set spare_congestion_limit 2.5
set spare_congestion_bin 10.8

# Registers that get an island within the near distance, for a metal fix on paths with little setup slack to spare
set spare_near_registers {}
set spare_near_distance 10.0
set spare_control_registers {
  *u_port_start.* *u_frame_control.* *u_bridge_clk.*
  *u_band_input.seam_count* *u_band_input.descriptor_* *u_band_input.seek_* *u_band_input.write_address*
  *u_band_input.beat_count* *u_band_input.current_* *u_band_input.skid_count* *u_band_input.half_full*
  *u_band_input.write_half* *u_band_input.write_enable* *u_band_input.ready_q* *u_band_input.read_half*
  *u_band_input.port_valid* *u_band_input.port_ready* *u_band_input.last_pending* *u_band_input.in_segment*
  *u_band_input.fill_half* *u_band_input.err_band_framing* *u_band_input.complete_* *u_band_input.band_last_taken*
  *u_core_input.request_address* *u_core_input.request_slot* *u_core_input.request_lane* *u_core_input.last_tag*
  *u_core_input.buffer_count* *u_core_input.buffer_write_pointer* *u_core_input.buffer_read_pointer*
  *u_core_input.port_valid* *u_core_input.offer_valid* *u_core_input.held* *u_core_input.decode_*
  *u_core_input.core_ready*
  *u_solver_output.write_pointer* *u_solver_output.read_pointer* *u_solver_output.count* *u_solver_output.sol_valid*
  *u_flush.count_q* *u_flush.index_q* *u_flush.class_q* *u_flush.frame_tag_q* *u_flush.done_q* *u_flush.full_q*
  *u_flush.frame_last_q* *u_flush.frame_done_q*
  *u_accumulator.clear_address* *u_accumulator.clearing*
}

# Register cloning
set clone_patterns {*u_sequencer.operand_q* *u_sequencer.phase_q* *u_sequencer.stall_q*}
set clone_max_loads 16
set clone_inverter INVx2_ASAP7_75t_L

# Multiply-accumulate stages, by register name
# Synthesis builds every stage to the same aim, since it would else leave the stages that have time to spare slow to save area.
set mac_stage_aim 430
set mac_stages {
  select     {*u_sequencer.operand_q* *u_sequencer.phase_q* *u_sequencer.stall_q*}
             {*u_column.magnitude_q* *u_column.negative_q*}
  multiply   {*u_column.magnitude_q* *u_column.negative_q*}
             {*u_column.sum_q* *u_column.carry_q*}
  accumulate {*u_column.sum_q* *u_column.carry_q*}
             {*u_column.ring_q*}
}
set mac_stage_paths 50

# Repair aims every stage at one delay, in the flow only and never in the sign-off constraints. The stages have over
# 200 ps of slack at the period, so repair left them as placement and area recovery made them, with weak drivers on
# long wires, and the routed accumulate and multiply stages ended 14 to 16% over the select stage. The aim lies a
# little under the select stage's own routed delay, so that all three stages are pressed to it.
set mac_stage_repair_aim 485

# Clock tree
# SLVT buffers shorten the insertion delay, and with it the 5% derates' skew, which halved the hold buffers that
# the scan paths and the ports take at the fast corner. The skew bound lies above the builder's own reserve of about
# 32 ps for routing, under which it splits the gated branches' leaf clusters at short periods.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 30
set clock_cluster_diameter 60
set clock_max_skew 40
set clock_ndr half
set memory_clock_pin clk
set memory_clock_buffer BUFx6f_ASAP7_75t_SL
set memory_clock_advance 55
set memory_clock_window 30

# Memories and band port input, valid and ready registers, clocked ahead of the registers' mean at the slow corner
# The port registers' windows keep them within the clock check's 5% of the period from the mean at every corner.
set early_port_registers {*u_band_input.port_data* *u_band_input.port_valid* *u_band_input.ready_q*}
set early_port_buffer BUFx12f_ASAP7_75t_SL
set early_port_advance 30
set early_control_registers {*u_band_input.port_valid* *u_band_input.ready_q*}
set early_control_advance 10
set early_port_window 15
set early_port_lead_limit 36
set early_port_cluster 16

# Early branches from beside the root buffer, each a chain of delay buffers and a driver along the way to its loads
set early_root_buffer BUFx12f_ASAP7_75t_SL
set early_branch_buffer BUFx12f_ASAP7_75t_SL
set early_delay_buffer BUFx6f_ASAP7_75t_SL
set early_delay_limit 10

# Timing repair after the tree and on the global routes
# Both repairs aim 25 ps past the target, within 4% of the period (30 ps at 748 ps) of where the layout stands, since
# the repair closes a larger miss at no higher price. The 80 ps that served at 842 ps was such a miss at 748 ps. The
# change alone gained nothing while the band port bound the layout (+5.2 ps with 80, +3.0 ps with 25 on the global
# routes); with the band port's early clock the global routes were repaired to +22.5 ps.
set cts_setup_margin 25
set cts_hold_margin 0
set route_setup_margin 25
set route_hold_margin 5
set hold_buffer_percent 20

# Routing, stopping before detailed routing if setup misses by more than 3% of the period
set route_adjustment 0.25
set route_setup_limit 25

# Finishing, with fillers of each threshold voltage, since a gap takes the implant of the cells beside it
set fill_cells [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set physical_cells {TAPCELL* FILLER* DECAP*}
set picture_width 800

# Timing ECO on the finished layout
# The ECO keeps 7 ps of hold slack at the fast corner, because hold inside a block reads up to 6 ps worse in the
# flat timing of a top. The repair aims 2.2 ps further. The port budgets count from the register nearest the mean
# arrival at both corners at once, where sign-off takes the one nearest the fast corner's mean alone, and band and
# core inputs read up to 2.1 ps lower there. The new buffers' own wires, routed after the repair, took another 0.2 ps.
# Setup keeps no margin beyond the clock's uncertainty.
set eco_setup_margin 0
set eco_hold_margin 7
set eco_hold_repair_margin 9.2

# The hold repair keeps 5 ps of setup slack, since each hold buffer on a band port path takes about 22 ps at SS: aimed
# with no setup margin, it took a layout from +21.1 to +6.4 ps of setup for 0.5 ps of hold on two band registers, and
# with 10 ps it left three band inputs at +4.4 to +5.9 ps of hold with 29 to 36 ps of setup on their own paths.
set eco_hold_setup_margin 5

# A port whose buffer the setup repair rebuilt into the gates behind it gets this one back
set eco_port_buffer BUFx6f_ASAP7_75t_SL

# GDS merge, with the platform's layer map
set gds_technology $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

# The compact derivative's outline and the settings that follow from it, read when the build names that outline
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  source [file join [file dirname [info script]] outline_$::env(FLOW_OUTLINE).tcl]
}
