# Release 1.4 metal change

# Hold the band port's ready low while it stands in the next frame's last segment and a frame waits for its drain
# The run branch of ready_q already falls when band_state[1] is low; that input now also takes the stop.
eco_make_net eco_segment_last
eco_disconnect spare_11_nor2_0 A spare_11_low_0
eco_disconnect spare_11_nor2_0 B spare_11_low_0
eco_connect spare_11_nor2_0 A _015544_
eco_connect spare_11_nor2_0 B _015653_
eco_connect spare_11_nor2_0 Y eco_segment_last

eco_make_net eco_frame_waiting
eco_disconnect spare_11_inv_0 A spare_11_low_1
eco_connect spare_11_inv_0 A _015481_
eco_connect spare_11_inv_0 Y eco_frame_waiting

eco_make_net eco_band_hold
eco_disconnect spare_11_ao32_0 A1 spare_11_low_1
eco_disconnect spare_11_ao32_0 A2 spare_11_low_1
eco_disconnect spare_11_ao32_0 A3 spare_11_low_1
eco_disconnect spare_11_ao32_0 B1 spare_11_low_1
eco_disconnect spare_11_ao32_0 B2 spare_11_low_1
eco_connect spare_11_ao32_0 A1 eco_segment_last
eco_connect spare_11_ao32_0 A2 eco_frame_waiting
eco_connect spare_11_ao32_0 A3 spare_11_high
eco_connect spare_11_ao32_0 B1 _015072_
eco_connect spare_11_ao32_0 B2 spare_11_high
eco_connect spare_11_ao32_0 Y eco_band_hold
eco_disconnect _081880_ D _015072_
eco_connect _081880_ D eco_band_hold

# Keep the band port waiting when the tags are two apart, so that only the core port seeks
eco_make_net eco_tags_not_two_apart
eco_disconnect spare_35_inv_0 A spare_35_low_1
eco_connect spare_35_inv_0 A _049913_
eco_connect spare_35_inv_0 Y eco_tags_not_two_apart

eco_make_net eco_band_state_0
eco_disconnect spare_35_and2_0 A spare_35_low_1
eco_disconnect spare_35_and2_0 B spare_35_low_1
eco_connect spare_35_and2_0 A _047818_
eco_connect spare_35_and2_0 B eco_tags_not_two_apart
eco_connect spare_35_and2_0 Y eco_band_state_0
eco_disconnect {u_port_start.band_state\[0\]$_DFFE_PP_} D _047818_
eco_connect {u_port_start.band_state\[0\]$_DFFE_PP_} D eco_band_state_0

eco_make_net eco_band_state_1
eco_disconnect spare_35_or2_0 A spare_35_low_1
eco_disconnect spare_35_or2_0 B spare_35_low_1
eco_connect spare_35_or2_0 A _047822_
eco_connect spare_35_or2_0 B _049913_
eco_connect spare_35_or2_0 Y eco_band_state_1
eco_disconnect {u_port_start.band_state\[1\]$_DFFE_PP_} D _047822_
eco_connect {u_port_start.band_state\[1\]$_DFFE_PP_} D eco_band_state_1

# Set no error bit at the tag comparison
eco_disconnect {u_port_start.err_tag_mismatch$_SDFF_PP0_} D _049913_
eco_connect {u_port_start.err_tag_mismatch$_SDFF_PP0_} D spare_07_low_0
