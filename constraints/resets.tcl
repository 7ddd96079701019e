# RESET INPUTS
# The reset ports have no budget of their own. Each is referenced to its domain at the boundary and bounded below.
set reset_bound 977.5
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0.0 [get_ports presetn]

# rst_n is asynchronous and enters through its own reset synchronizer, so its path to the first stage is bounded rather than timed to a clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
# The synchronizer first stage resolves a late or early reset edge, so the hold check from the port is dropped.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and enters through its own reset synchronizer, so its path to the first stage is bounded rather than timed to a clock.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $reset_bound
# The synchronizer first stage resolves a late or early reset edge, so the hold check from the port is dropped.
set_false_path -hold -from [get_ports presetn]
