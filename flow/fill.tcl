set ::clock_tree_built 1
source flow/session.tcl
open_design $::env(FLOW_BUILD)/5_4_hold.odb
source flow/scan_timing.tcl

# FILL
# Plain fill only, of each Vt in use. Decap cells placed after routing can break spacing to the wires.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 5_5_fill
