name,figure,value
acacia_mpr,bench_cycles,8274
acacia_mpr,bench_shapes_per_s,123632
acacia_mpr,cell_area_um2,10052
acacia_mpr,core_area_um2,34928.3
acacia_mpr,die_area_um2,35740.4
acacia_mpr,excepted_endpoints,410
acacia_mpr,exceptions,12
acacia_mpr,hold_slack_ns,0.003269
acacia_mpr,max_delays_ns,0.9775
acacia_mpr,period_ns,0.9775
acacia_mpr,power_mw,43.3917
acacia_mpr,setup_slack_ns,0.022995
acacia_mpr,synth_cells,68067
acacia_mpr,timed_endpoints,35204
acacia_mpr,wire_length_um,442739
