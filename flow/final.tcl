set ::clock_tree_built 1
source flow/session.tcl
open_design $::env(FLOW_BUILD)/5_5_fill.odb
source flow/scan_timing.tcl
set block [ord::get_db_block]
global_connect

# ROUTER'S V1 RULE
# The cut class and enclosure rule that the global-route stage gave V1 are stricter than the deck's V1.M1.EN.1 and
# served the router only. The final database goes out with the kit's technology.
set v1_layer [[ord::get_db_tech] findLayer V1]
foreach rule [$v1_layer getTechLayerCutEnclosureRules] {
    odb::dbTechLayerCutEnclosureRule_destroy $rule
}
foreach class [$v1_layer getTechLayerCutClassRules] {
    if {[$class getName] eq "V1_18"} {
        odb::dbTechLayerCutClassRule_destroy $class
    }
}

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches. The DEF for the GDS goes without the
# notch's routing blockage, which has no layer of its own in the stream.
save_stage 6_final
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(FLOW_BUILD)/6_final.def

set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0 && ![[[ord::get_db] findMaster $master] isBlock]} {
        lappend physical_only $master
    }
}
puts "physical-only cells left out of the netlist: $physical_only"
write_verilog -remove_cells $physical_only $::env(FLOW_BUILD)/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FLOW_BUILD)/6_final.spef
}
set_propagated_clock [all_clocks]

report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
