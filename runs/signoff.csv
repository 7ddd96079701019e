name,figure,value
acacia_mpr,bench_cycles,8264
acacia_mpr,bench_shapes_per_s,123781
acacia_mpr,cell_area_um2,9968.01
acacia_mpr,core_area_um2,34177.4
acacia_mpr,die_area_um2,34980.8
acacia_mpr,excepted_endpoints,436
acacia_mpr,exceptions,12
acacia_mpr,hold_slack_ns,-0.02087
acacia_mpr,max_delays_ns,0.9775
acacia_mpr,period_ns,0.9775
acacia_mpr,power_mw,41.7697
acacia_mpr,setup_slack_ns,0.025034
acacia_mpr,synth_cells,66421
acacia_mpr,timed_endpoints,32984
acacia_mpr,wire_length_um,436137
