set ::clock_tree_built 1
source flow/session.tcl
source flow/repair.tcl
open_design $::env(FLOW_BUILD)/5_2_route.odb
source flow/scan_timing.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# extract_parasitics rewrites every net's wire in the database it runs on and drops the router's patches. The
# ECO's detailed_route then reads those wires back and finds shorts across the whole block, so the routed block is
# extracted in a session of its own and this one reads only the SPEF.
set spef $::env(FLOW_BUILD)/5_3_eco_routed.spef
set extraction $::env(FLOW_BUILD)/5_3_eco_extract.tcl
set script [open $extraction w]
puts $script "read_db $::env(FLOW_BUILD)/5_2_route.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $spef"
close $script
exec openroad -no_init -exit -threads $::env(NUM_CORES) $extraction >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc report_eco_timing {} {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_eco_timing

# ROUTED STATE
set routed_cells [dict create]
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    dict set routed_cells [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# REPAIR
# The margins cover the gap to sign-off's own extraction and the wires that the reroute below changes. Paths inside the
# block take the final stage's 5 ps, since the hold stage mends those that the reroute moves below it; port paths
# keep release 1.0's 10 ps, since the hold stage skips the ports.
global_route -start_incremental
source flow/interface_taps.tcl
repair_design -slew_margin 20 -cap_margin 20
repair_hold 5 10 -max_buffer_percent 5

# LEGALIZATION
# Every unchanged cell is locked, so that only new and resized cells move and the routed wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS WITH NEW GUIDES
# Each net whose pins changed, moved or were resized gets new guides from the incremental global route.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    if {![dict exists $routed_cells $name]} {
        set old_pins {}
    } else {
        set old [dict get $routed_cells $name]
        set old_pins [lindex $old 3]
        dict unset routed_cells $name
        if {[lrange $old 0 2] eq $now && $old_pins eq $pins} {
            continue
        }
    }
    foreach {pin net_name} [concat $old_pins $pins] {
        dict set touched $net_name 1
    }
}

# Cells that the repair removed
dict for {name old} $routed_cells {
    foreach {pin net_name} [lindex $old 3] {
        dict set touched $net_name 1
    }
}

set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets changed by the ECO: $rerouted"

global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/eco_congestion.rpt
global_connect

# DETAILED ROUTE
# Every signal wire is destroyed and the whole block routed again from its global-route guides, which the incremental
# global route updated for the changed nets. An incremental route of the changed nets alone was tried for release
# 1.1 (run 14 studies, ECO route): with the kept wires it stopped on DRT-1231 at the SE pin of a flop that the repair
# did not touch, and once that pin's net was routed again it ended with 959 markers that its later passes did not
# clear, after 1,357 s. Release 1.0's run 8 had stopped on DRT-1231 the same way.
set route_start [clock seconds]
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "signal wires destroyed: $destroyed"
detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt \
    -output_maze $::env(FLOW_BUILD)/logs/eco_maze.log
puts [format "ECO detailed route: %d s" [expr {[clock seconds] - $route_start}]]
set markers [detailed_route_num_drvs]
puts "router markers: $markers"
if {$markers > 0} {
    error "ECO detailed route left $markers markers, see $::env(FLOW_REPORTS)/eco_drc.rpt"
}
check_antennas -report_file $::env(FLOW_REPORTS)/eco_antennas.rpt

# The new hold cells take their stage's name only now: the incremental global route finds its new instances by
# their names.
name_hold_cells eco
save_stage 5_3_eco

# TIMING ON THE NEW WIRES
# Extraction comes after the database is written, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/5_3_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FLOW_BUILD)/5_3_eco.spef
}
report_design_area
report_eco_timing
report_checks -path_delay min -group_path_count 5 -format end
