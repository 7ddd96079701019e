# SCAN ENABLE AND TEST MODE
# Both are constants in the functional mode and are timed against the 10 ns tester clock in the shift mode. The flow's
# constraints leave them free, so that shift paths get hold repair, but against the core clock they would meet the
# one-period crossing bound into pclk and draw setup buffers that neither mode needs. Their setup is left to the
# shift mode's own timing at sign-off.
set_false_path -setup -from [get_ports {scan_en test_mode}]
