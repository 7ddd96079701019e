set ::clock_tree_built 1
source flow/session.tcl
open_design $::env(FLOW_BUILD)/5_1_groute.odb
source flow/scan_timing.tcl

# DETAILED ROUTE
# Signals and clocks stay on M2 to M7, under the supply mesh on M8 and M9.
source $::env(FASTROUTE_TCL)
detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(FLOW_REPORTS)/route_drc.rpt \
    -output_maze $::env(FLOW_BUILD)/logs/route_maze.log

# ANTENNAS
# Each repair needs another detailed route, so at most three rounds are run.
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    repair_antennas
    detailed_route -droute_end_iter 64 -verbose 1 \
        -output_drc $::env(FLOW_REPORTS)/route_drc.rpt
}
check_antennas -report_file $::env(FLOW_REPORTS)/route_antennas.rpt

report_design_area
save_stage 5_2_route
