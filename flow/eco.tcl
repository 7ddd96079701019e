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
# The margins cover the gap to sign-off's own extraction and the wires that the reroute below changes. Since the
# route below keeps every untouched wire, hold takes the final stage's 5 ps (release 1.0, which routed the whole
# block again here: 10 ps).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_hold -hold_margin 5 -max_buffer_percent 5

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
set unchanged [dict create]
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
            dict set unchanged $name 1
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

# Neighbours of the changed cells. The router computes pin access again for a cell beside a new or moved one, and a
# kept wire may then end where its pin has no access point any more (DRT-1231 on the SE pin of an untouched scan
# flop, on this flow's first incremental route). The nets of every cell that abuts a changed cell in its row lose
# their wires too.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [ord::microns_to_dbu 0.5]
set neighbours 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $unchanged $name]}]
    if {!$changed || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
        continue
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x0 x1 other
        if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach || $other eq $inst} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] 1
                incr neighbours
            }
        }
    }
}
puts "nets of the changed cells' neighbours: $neighbours"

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
# Only the nets that the repair touched lost their wires; the router keeps every other wire and routes those nets
# from their new guides, so that a later change can be made in the metal layers alone. Release 1.0 routed the whole
# block again here (2,864 s in run 13), after an incremental route had stopped on a pin without an access point
# (DRT-1231) of a cell that the ECO did not touch (run 8, whose ECO extracted in the same session and so routed over
# the extraction's rewritten wires). The changed cells' neighbours lose their wires too (above). Should the router
# stop so again, the net on the named pin loses its wire and the route runs again, up to three times; after that the
# whole block is routed from its guides, as in release 1.0.
set route_start [clock seconds]
set attempts 0
while 1 {
    # The error carries only its code, so the router's messages are kept as they are printed.
    utl::teeStringBegin
    set failed [catch {
        detailed_route -droute_end_iter 64 -verbose 1 \
            -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt \
            -output_maze $::env(FLOW_BUILD)/logs/eco_maze.log
    } message]
    set printed [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    incr attempts
    puts "ECO detailed route, attempt $attempts: $message"
    if {![string match *DRT-1231* $message] || $attempts > 3} {
        error "ECO detailed route stopped: $message"
    }
    if {$attempts == 3} {
        set destroyed 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "signal wires destroyed for a whole route: $destroyed"
        continue
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $printed -> pin_name]} {
        error "ECO detailed route stopped on DRT-1231, and the router's messages name no pin"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO detailed route stopped on $pin_name, whose instance is not in the block"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "net [$net getName] on $pin_name loses its wire"
}
puts [format "ECO detailed route: %d s, %d stops" [expr {[clock seconds] - $route_start}] $attempts]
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
