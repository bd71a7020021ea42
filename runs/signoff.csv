name,figure,value
halyard_alf,bench_band_msamples_per_s,222.8
halyard_alf,bench_band_run_ahead_beats,258
halyard_alf,bench_cycles,63656
halyard_alf,bench_steady_from_ns,6706
halyard_alf,bench_steady_to_ns,35429.2
halyard_alf,cell_area_um2,9891.39
halyard_alf,core_area_um2,31318.1
halyard_alf,die_area_um2,32872.2
halyard_alf,excepted_endpoints,33328
halyard_alf,exceptions,10
halyard_alf,hold_slack_ns,0.008368
halyard_alf,max_delays_ns,36.6665
halyard_alf,period_ns,0.748
halyard_alf,power_mw,75.297
halyard_alf,setup_slack_ns,0.003715
halyard_alf,synth_cells,50289
halyard_alf,timed_endpoints,81558
halyard_alf,wire_length_um,437446
halyard_alf-842,bench_band_msamples_per_s,197.9
halyard_alf-842,bench_band_run_ahead_beats,258
halyard_alf-842,bench_cycles,63545
halyard_alf-842,bench_steady_from_ns,7478.2
halyard_alf-842,bench_steady_to_ns,39811
halyard_alf-842,cell_area_um2,9891.39
halyard_alf-842,core_area_um2,31318.1
halyard_alf-842,die_area_um2,32872.2
halyard_alf-842,excepted_endpoints,33328
halyard_alf-842,exceptions,10
halyard_alf-842,hold_slack_ns,0.008368
halyard_alf-842,max_delays_ns,36.8545
halyard_alf-842,period_ns,0.842
halyard_alf-842,power_mw,70.1542
halyard_alf-842,setup_slack_ns,0.097716
halyard_alf-842,synth_cells,50289
halyard_alf-842,timed_endpoints,81558
halyard_alf-842,wire_length_um,437446
halyard_alf_compact,bench_band_msamples_per_s,222.8
halyard_alf_compact,bench_band_run_ahead_beats,258
halyard_alf_compact,bench_cycles,63656
halyard_alf_compact,bench_steady_from_ns,6706
halyard_alf_compact,bench_steady_to_ns,35429.2
halyard_alf_compact,cell_area_um2,9909.08
halyard_alf_compact,core_area_um2,27662.8
halyard_alf_compact,die_area_um2,29124.5
halyard_alf_compact,excepted_endpoints,33328
halyard_alf_compact,exceptions,10
halyard_alf_compact,hold_slack_ns,0.007918
halyard_alf_compact,max_delays_ns,36.6681
halyard_alf_compact,period_ns,0.748
halyard_alf_compact,power_mw,75.3234
halyard_alf_compact,setup_slack_ns,0.005245
halyard_alf_compact,synth_cells,50259
halyard_alf_compact,timed_endpoints,81558
halyard_alf_compact,wire_length_um,447584
halyard_alf_compact-842,bench_band_msamples_per_s,197.9
halyard_alf_compact-842,bench_band_run_ahead_beats,258
halyard_alf_compact-842,bench_cycles,63545
halyard_alf_compact-842,bench_steady_from_ns,7478.2
halyard_alf_compact-842,bench_steady_to_ns,39811
halyard_alf_compact-842,cell_area_um2,9909.08
halyard_alf_compact-842,core_area_um2,27662.8
halyard_alf_compact-842,die_area_um2,29124.5
halyard_alf_compact-842,excepted_endpoints,33328
halyard_alf_compact-842,exceptions,10
halyard_alf_compact-842,hold_slack_ns,0.007918
halyard_alf_compact-842,max_delays_ns,36.8561
halyard_alf_compact-842,period_ns,0.842
halyard_alf_compact-842,power_mw,70.1795
halyard_alf_compact-842,setup_slack_ns,0.099245
halyard_alf_compact-842,synth_cells,50259
halyard_alf_compact-842,timed_endpoints,81558
halyard_alf_compact-842,wire_length_um,447584
