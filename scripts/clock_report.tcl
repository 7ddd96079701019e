# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file       [setting CLOCK_DB build/flow/6_final.odb]
set spef_file     [setting CLOCK_SPEF ""]
set estimate      [setting CLOCK_ESTIMATE placement]      ;# without SPEF: placement or global_routing
set settings_file [setting FLOW_SETTINGS build/flow/platform.tcl]
# Last name of a hold buffer: repair_timing's hold<N>, and the hold stage's hold_eco with the number insert_buffer
# appends.
set hold_pattern  [setting CLOCK_HOLD_PATTERN {^hold([0-9]+|_eco_?[0-9]*)$}]
set clock_names   {clk pclk}
set slack_window  1000.0                          ;# ps, min paths reported per endpoint

foreach path [list $db_file $settings_file $spef_file] {
    if {$path ne "" && ![file readable $path]} {
        error "cannot read $path"
    }
}

# DESIGN
source $settings_file
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$db_file holds no block"
}

# CLOCK NETS
foreach name $clock_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no clock net $name in $db_file"
    }
    if {[llength [$net getITerms]] == 0} {
        error "clock net $name drives nothing"
    }
}

# The flow's own view: tester-clock hold checks between clk and pclk are back in, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted ([file tail $spef_file])"
} elseif {$estimate eq "placement"} {
    # Clock wires as the tree stage estimates them, on M5.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
} elseif {$estimate eq "global_routing"} {
    estimate_parasitics -global_routing
    set parasitics "$estimate estimate"
} else {
    error "CLOCK_ESTIMATE is $estimate, not placement or global_routing"
}

foreach name $clock_names {
    if {[llength [get_clocks -quiet $name]] != 1} {
        error "no clock $name in the constraints"
    }
}

# CLOCK PINS
# Latency is the clock arrival at a pin. The slow corner gives the latest arrival and the fast corner the earliest,
# so the maximum arrival stands for SS and the minimum for FF. Clock gates and SRAMs are not counted as registers.
set register_pins [dict create]
foreach name $clock_names {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $name]] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend pins $pin
        }
    }
    dict set register_pins $name $pins
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "SRAM [$inst getName] has no clock"
        }
        lappend sram_pins [get_pins "[$inst getName]/clk"]
    }
}
if {[llength $sram_pins] == 0} {
    error "no SRAM in $db_file"
}

proc latency_row {label pins} {
    if {[llength $pins] == 0} {
        error "no clock pins for $label"
    }
    set row [list $label [llength $pins]]
    foreach property {arrival_max_rise arrival_min_rise} {
        set values {}
        foreach pin $pins {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} {
                error "no clock arrival at [get_full_name $pin]"
            }
            lappend values $value
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend row $low $mean $high [expr {$high - $low}]
    }
    return $row
}

# HOLD PATHS
# Every hold buffer is charged to the worst min path through it, taken from the worst min path of each endpoint.
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end]} {
        return ports
    }
    set end_inst [[sta::sta_to_db_pin $end] getInst]
    if {[[$end_inst getMaster] isBlock]} {
        return sram
    }
    if {[get_property $end lib_pin_name] eq "SI" || [string match scan_lockup_* [$end_inst getName]]} {
        return scan
    }
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        return crossing
    }
    return functional
}

set hold_buffers [dict create]
foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [lindex [split [$inst getName] /] end]]} {
        dict set hold_buffers [$inst getName] ""
    }
}
if {[dict size $hold_buffers] == 0} {
    error "no instance matches the hold buffer pattern $hold_pattern"
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_window -sort_by_slack]
set endpoint_class [dict create]
foreach path $paths {
    set class [path_class $path]
    dict set endpoint_class [get_full_name [get_property $path endpoint]] $class
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin]} {
            continue
        }
        set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {[dict exists $hold_buffers $name] && [dict get $hold_buffers $name] eq ""} {
            dict set hold_buffers $name $class
        }
    }
}

# A buffer on no worst path takes the class of the first endpoint found downstream.
proc downstream_class {inst} {
    set pending [list [[$inst findITerm Y] getNet]]
    set seen [dict create]
    for {set step 0} {$step < 400 && [llength $pending]} {incr step} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} {
            return ports
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set name "[$load getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $::endpoint_class $name]} {
                return [dict get $::endpoint_class $name]
            }
            if {![[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return unattributed
}

set fallback 0
dict for {name class} $hold_buffers {
    if {$class eq ""} {
        dict set hold_buffers $name [downstream_class [$block findInst $name]]
        incr fallback
    }
}

# REPORT
set labels {
    scan       "scan shift hop (Q/QN or lockup latch to SI)"
    crossing   "clk and pclk under the tester clock"
    sram       "SRAM inputs"
    functional "other functional paths"
    ports      "ports"
    unattributed "no endpoint found"
}
set counts [dict create]
dict for {name class} $hold_buffers {
    dict incr counts $class
}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"
            && ![string match DECAP* [$master getName]]} {
        incr cell_count
    }
}
set hold_count [dict size $hold_buffers]

puts "database   $db_file"
puts "parasitics $parasitics"
puts [format "standard cells %d, hold buffers %d (%.1f%%), %d of them charged through a downstream endpoint" \
    $cell_count $hold_count [expr {100.0 * $hold_count / max(1, $cell_count)}] $fallback]
puts ""
puts [format "%-46s %8s %7s" "hold buffers by class" buffers share]
dict for {class label} $labels {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts [format "%-46s %8d %6.1f%%" $label $count [expr {100.0 * $count / max(1, $hold_count)}]]
}
puts ""
puts [format "%-12s %6s | %8s %8s %8s %8s | %8s %8s %8s %8s" "clock pins" pins \
    "SS min" mean max skew "FF min" mean max skew]
foreach name $clock_names {
    puts [format "%-12s %6d | %8.1f %8.1f %8.1f %8.1f | %8.1f %8.1f %8.1f %8.1f" {*}[latency_row $name [dict get $register_pins $name]]]
}
puts [format "%-12s %6d | %8.1f %8.1f %8.1f %8.1f | %8.1f %8.1f %8.1f %8.1f" {*}[latency_row "SRAM clk" $sram_pins]]
puts ""

foreach corner $::env(CORNERS) {
    foreach {kind check} {max setup min hold} {
        set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
            error "no $check path at the $corner corner"
        }
        set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        puts [format "%-5s %-5s worst slack %8.1f" $corner $check $worst]
    }
}
foreach kind {max min} {
    report_tns -$kind -digits 1
}
