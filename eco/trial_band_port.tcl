# Trial metal change on the band port

# Put island 40's AND2 in front of port_valid's data pin, after its hold buffer, its second input tied high
eco_make_net trial_port_valid_next
eco_disconnect spare_40_and2_0 A spare_40_low_1
eco_disconnect spare_40_and2_0 B spare_40_low_1
eco_connect spare_40_and2_0 A net7015
eco_connect spare_40_and2_0 B spare_40_high
eco_connect spare_40_and2_0 Y trial_port_valid_next
eco_disconnect {u_front_end.u_band_input.port_valid$_SDFF_PP0_} D net7015
eco_connect {u_front_end.u_band_input.port_valid$_SDFF_PP0_} D trial_port_valid_next

# Put island 45's AND2 in front of ready_q's data pin, its second input tied high
eco_make_net trial_ready_next
eco_disconnect spare_45_and2_0 A spare_45_low_1
eco_disconnect spare_45_and2_0 B spare_45_low_1
eco_connect spare_45_and2_0 A _050059_
eco_connect spare_45_and2_0 B spare_45_high
eco_connect spare_45_and2_0 Y trial_ready_next
eco_disconnect {u_front_end.u_band_input.ready_q$_DFF_P_} D _050059_
eco_connect {u_front_end.u_band_input.ready_q$_DFF_P_} D trial_ready_next
