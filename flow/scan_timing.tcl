# SCAN ENABLE AND TEST MODE
# Both are constants in the functional mode and are timed against the 10 ns tester clock in the shift mode. The flow's
# constraints leave them free, so that shift paths get hold repair, but against the core clock they would meet the
# one-period crossing bound into pclk and draw setup buffers that neither mode needs. Their setup is left to the
# shift mode's own timing at sign-off.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# CLOCK CROSSINGS UNDER THE TESTER CLOCK
# In test one tester clock drives clk and pclk, so a path between them has the hold check of a path inside one
# clock. The functional constraints drop that check, and the flow puts it back so that hold repair covers it.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESET PORTS UNDER THE TESTER CLOCK
# Test mode takes both resets past their synchronizers, so the shift mode checks hold from rst_n and presetn like any
# data input. The functional constraints drop that check, and the flow puts it back so that hold repair covers it.
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports presetn]
