# Trial metal change on the compact derivative's band port

# Put island 35's AND2 in front of port_valid's data pin, its second input tied high
eco_make_net trial_port_valid_next
eco_disconnect spare_35_and2_0 A spare_35_low_1
eco_disconnect spare_35_and2_0 B spare_35_low_1
eco_connect spare_35_and2_0 A _049910_
eco_connect spare_35_and2_0 B spare_35_high
eco_connect spare_35_and2_0 Y trial_port_valid_next
eco_disconnect {u_front_end.u_band_input.port_valid$_SDFF_PP0_} D _049910_
eco_connect {u_front_end.u_band_input.port_valid$_SDFF_PP0_} D trial_port_valid_next

# Put island 36's AND2 in front of ready_q's data pin, its second input tied high
eco_make_net trial_ready_next
eco_disconnect spare_36_and2_0 A spare_36_low_1
eco_disconnect spare_36_and2_0 B spare_36_low_1
eco_connect spare_36_and2_0 A _050059_
eco_connect spare_36_and2_0 B spare_36_high
eco_connect spare_36_and2_0 Y trial_ready_next
eco_disconnect {u_front_end.u_band_input.ready_q$_DFF_P_} D _050059_
eco_connect {u_front_end.u_band_input.ready_q$_DFF_P_} D trial_ready_next
