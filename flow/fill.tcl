set ::clock_tree_built 1
source flow/session.tcl
open_design $::env(FLOW_BUILD)/5_2_route.odb
source flow/scan_timing.tcl

# FILL
# Plain fill only. Decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage 5_3_fill
