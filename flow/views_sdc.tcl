# HAND-OFF CONSTRAINTS
# One mode a session: VIEW_MODE names the mode, whose constraints are read on the routed block and written out, so
# that the port budgets stand as numbers against fixed reference pins and the file needs none of the sourced scripts.
set ::clock_tree_built 1
source flow/session.tcl

set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
    error "VIEW_MODE is $mode, not func or shift"
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FLOW_BUILD)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FLOW_BUILD)/6_final.spef
}
# VIEW_SDC names the file that the mode is read from, where it is not constraints/MODE.sdc.
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    read_sdc $::env(VIEW_SDC)
} else {
    read_sdc constraints/$mode.sdc
}

set views $::env(FLOW_BUILD)/views
file mkdir $views
write_sdc -no_timestamp $views/acacia_mpr_$mode.sdc
puts "constraints of mode $mode written to $views/acacia_mpr_$mode.sdc"
