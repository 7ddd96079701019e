# CORE TO APB
set crossing_bound 977.5

# clk and pclk are asynchronous, and every crossing passes a synchronizer or a held handshake word, so each path is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
# A hold check across asynchronous clocks has no meaning, so it is dropped here while the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB TO CORE
# The request and the address and data that it holds cross into clk, so each path is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
# A hold check across asynchronous clocks has no meaning, so it is dropped here while the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
