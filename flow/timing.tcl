# Functional mode at the slow corner alone, as sign-off reads it, on placement parasitics.
source $::env(FLOW_BUILD)/platform.tcl
source $::env(PLATFORM_TCL)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_BUILD)/3_place.odb
read_sdc constraints/func.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

set report $::env(FLOW_REPORTS)/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap input fanout} -digits 1 >> $report
check_setup -verbose >> $report

# CONGESTION
global_route -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/place_congestion.rpt -verbose
