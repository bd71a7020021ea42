name,figure,value
halyard_alf,cell_area_um2,9930.02
halyard_alf,core_area_um2,31318.1
halyard_alf,die_area_um2,32872.2
halyard_alf,hold_slack_ns,0.006169
halyard_alf,period_ns,0.842
halyard_alf,power_mw,85.4597
halyard_alf,setup_slack_ns,0.091424
halyard_alf,wire_length_um,425451
