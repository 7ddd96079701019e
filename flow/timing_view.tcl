set ::clock_tree_built 1
source flow/session.tcl

# ONE CORNER
# Only the corner of this view is loaded. With several corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
    error "VIEW_CORNER is $corner, not one of [dict keys $corner_libs]"
}
define_corners $corner
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

read_db $::env(FLOW_BUILD)/6_final.odb
read_spef $::env(FLOW_BUILD)/6_final.spef
read_sdc constraints/views.sdc

# TIMING VIEW
set views $::env(FLOW_BUILD)/views
file mkdir $views
write_timing_model -library_name acacia_mpr_$corner -cell_name acacia_mpr $views/acacia_mpr_$corner.lib

report_clock_skew
report_worst_slack -max
report_worst_slack -min
