# TESTER CLOCK
# One tester clock drives both clock ports in shift, so clk and pclk share a waveform and are timed as one synchronous pair.
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
