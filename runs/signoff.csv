name,figure,value
acacia_mpr,bench_cycles,8282
acacia_mpr,bench_shapes_per_s,123512
acacia_mpr,cell_area_um2,9880.62
acacia_mpr,core_area_um2,35354.5
acacia_mpr,die_area_um2,36171.5
acacia_mpr,excepted_endpoints,414
acacia_mpr,exceptions,12
acacia_mpr,hold_slack_ns,0.001752
acacia_mpr,max_delays_ns,0.9775
acacia_mpr,period_ns,0.9775
acacia_mpr,power_mw,41.821
acacia_mpr,setup_slack_ns,0.083347
acacia_mpr,standard_cell_power_mw,15.3852
acacia_mpr,synth_cells,68733
acacia_mpr,timed_endpoints,37804
acacia_mpr,wire_length_um,450760
acacia_mpr_pause,bench_cycles,8282
acacia_mpr_pause,bench_shapes_per_s,123512
acacia_mpr_pause,cell_area_um2,9880.62
acacia_mpr_pause,core_area_um2,35354.5
acacia_mpr_pause,die_area_um2,36171.5
acacia_mpr_pause,excepted_endpoints,414
acacia_mpr_pause,exceptions,11
acacia_mpr_pause,hold_slack_ns,0.001669
acacia_mpr_pause,max_delays_ns,0.9775
acacia_mpr_pause,period_ns,0.9775
acacia_mpr_pause,power_mw,41.8252
acacia_mpr_pause,setup_slack_ns,0.083645
acacia_mpr_pause,standard_cell_power_mw,15.3894
acacia_mpr_pause,synth_cells,68724
acacia_mpr_pause,timed_endpoints,47079
acacia_mpr_pause,wire_length_um,451264
