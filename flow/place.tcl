source flow/session.tcl
open_design $::env(FLOW_BUILD)/3_1_global.odb
source $::env(FASTROUTE_TCL)

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply net $net does not reach every placed cell"
    }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 3_place
