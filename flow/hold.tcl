set ::clock_tree_built 1
source flow/session.tcl
open_design $::env(FLOW_BUILD)/5_3_eco.odb
source flow/scan_timing.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS OF THE ECO ROUTE
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FLOW_BUILD)/5_3_eco.spef
}
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

global_route -start_incremental
set touched [dict create]
set added {}

# SLEW ON THE FINAL WIRES
# The ECO routes the whole block again, and a long net can come out longer than the repair before it saw: in a trial
# of this flow the 42 loads of u_apb_regs/net3144 (a BUFx10) rose from 284 ps of slew at FF before the ECO route to
# 331 ps after it, over the kit's 320 ps (runs/r15_interface.rst). Each signal net with a load above 90% of that
# limit at any corner on these wires is split here: the half of its loads farther from the driver gets a buffer of
# its own, placed at their centre.
set slew_limit 320.0                                 ;# ps, the kit's Liberty limit on data pins
set slew_threshold [expr {0.9 * $slew_limit}]
set_max_transition $slew_threshold [current_design]
set slow_nets [dict create]
foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name]} {
            set net [get_nets -of_objects [get_pins $pin_name]]
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getSigType] ne "CLOCK"} {
                dict set slow_nets [$db_net getName] $net
            }
        }
    }
}
set_max_transition $slew_limit [current_design]
foreach net_name [dict keys $slow_nets] {
    set db_net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "slew: net $net_name has no driving cell"
    }
    lassign [$driver getLocation] dx dy
    set ranked {}
    foreach pin [get_pins -of_objects [dict get $slow_nets $net_name]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
    }
    if {[llength $ranked] < 2} {
        error "slew: net $net_name has fewer than two loads"
    }
    set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set pins [lmap entry $far {lindex $entry 1}]
    set cx [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 3}]] / [llength $far]}]
    set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name slew_split \
                    -net_name slew_split_net]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    lappend added $buffer
    puts [format "slew: %s split, %d of %d loads on %s at (%.1f, %.1f) um" $net_name [llength $pins] \
        [llength $ranked] [get_full_name $buffer] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
}
puts "nets split for slew: [dict size $slow_nets]"

# HOLD ENDPOINTS
# The ECO stage repairs hold to 10 ps on the wires of the first route and then routes the whole block again, which
# moves a few paths by up to 20 ps. Those are mended here on the final wires with delay buffers ahead of the capture
# pin, and only their nets are routed again.
set hold_margin 5
set buffer_delay 8
set buffer_cell BUFx2_ASAP7_75t_L
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max [sta::time_ui_sta $hold_margin] \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [[$path_end vertex] pin]
    if {![$pin is_top_level_port]} {
        lappend endpoints [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]
    }
}
puts "hold endpoints below $hold_margin ps: [expr {[llength $endpoints] / 2}]"

foreach {pin_name slack} $endpoints {
    set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
    set pin [get_pins $pin_name]
    dict set touched [get_full_name [get_nets -of_objects $pin]] 1
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
                        -buffer_name hold_final -net_name hold_final_net]
        lappend added $buffer
    }
    dict set touched [get_full_name [get_nets -of_objects $pin]] 1
    puts "$pin_name: slack $slack ps, $count buffers"
}
foreach buffer $added {
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

# NOTHING TO MEND
if {[llength $added] == 0} {
    global_route -end_incremental
    save_stage 5_4_hold
    file copy -force $::env(FLOW_BUILD)/5_3_eco.spef $::env(FLOW_BUILD)/5_4_hold.spef
    exit
}

# LEGALIZATION
# Every routed cell is locked, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach buffer $added {
    [$block findInst [get_full_name $buffer]] setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTE
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/hold_congestion.rpt
global_connect
detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(FLOW_REPORTS)/hold_drc.rpt \
    -output_maze $::env(FLOW_BUILD)/logs/hold_maze.log
set markers [detailed_route_num_drvs]
puts "router markers: $markers"
if {$markers > 0} {
    error "hold ECO detailed route left $markers markers, see $::env(FLOW_REPORTS)/hold_drc.rpt"
}
check_antennas -report_file $::env(FLOW_REPORTS)/hold_antennas.rpt

save_stage 5_4_hold

# TIMING ON THE NEW WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/5_4_hold.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FLOW_BUILD)/5_4_hold.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end
