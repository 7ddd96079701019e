set ::clock_tree_built 1
source flow/session.tcl
open_design $::env(FLOW_BUILD)/4_cts.odb
source flow/scan_timing.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
# Each repair moves cells, so the moved nets are routed again incrementally. Slew and capacitance keep the margin
# of the tree stage, since extraction still loads high-fanout nets harder than global-route parasitics do.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion_timing.rpt
global_connect

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this finds nothing today. It stays for a kit that does.
repair_antennas -iterations 5
check_antennas -report_file $::env(FLOW_REPORTS)/groute_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

save_stage 5_1_groute
