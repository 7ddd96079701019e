# CORE AND APB CLOCKS
set clk_period 977.5
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
