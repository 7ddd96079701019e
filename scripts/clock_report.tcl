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
# Last name of a hold cell: hold_<step>_<N> as each repairing stage renames repair_timing's hold<N> (cts, groute,
# eco), the hold stage's hold_final with the number insert_buffer appends, and release 1.0's names, hold<N> and
# hold_eco, which tell no step.
set hold_pattern  [setting CLOCK_HOLD_PATTERN {^hold([0-9]+|_eco_?[0-9]*|_(cts|groute|eco)_[0-9]+|_final_?[0-9]*)$}]
# Hold cells at most, and their area at most in um2 (the recovery release's target); empty for no target.
set hold_target   [setting CLOCK_HOLD_TARGET ""]
set neighbour_um  5.0                             ;# neighbour skew: clock pins of registers within this distance
# Release 1.0's hold cells tell no step by name, but repair_timing numbers them in one count across the stages: a
# list of {step highest-number ...} gives each step's range, read from the stage logs' counts.
set legacy_steps  [setting CLOCK_HOLD_STEPS ""]
# With CLOCK_CORNER (slow, typical or fast), the report gives the clock latency at that corner alone, with only its
# libraries loaded and the functional constraints that sign-off reads, and leaves out the hold buffers.
set latency_corner [setting CLOCK_CORNER ""]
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
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {$latency_corner ne ""} {
    if {![dict exists $corner_libs $latency_corner]} {
        error "CLOCK_CORNER is $latency_corner, not one of [dict keys $corner_libs]"
    }
    if {$spef_file eq ""} {
        error "the latency at one corner needs the final SPEF (CLOCK_SPEF)"
    }
    define_corners $latency_corner
    foreach lib [concat $::env([dict get $corner_libs $latency_corner]) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
} else {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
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

# The flow's own view: tester-clock hold checks between clk and pclk are back in, as in the flow after the tree. The
# latency at one corner is read with the functional mode's constraints, as sign-off times the block.
set ::clock_tree_built 1
if {$latency_corner ne ""} {
    read_sdc constraints/func.sdc
    set constraints func.sdc
} else {
    read_sdc constraints/flow.sdc
    source flow/scan_timing.tcl
    set constraints "flow.sdc with the tester-clock checks"
}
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
# Latency is the clock arrival at a clock pin, from the clock port. Clock gates and SRAMs are not counted as
# registers. Port registers capture an input or launch an output of their clock's interface, through logic alone.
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

# Returns the clock pins among PINS whose instance is in the dict INSTS.
proc pins_of {pins insts} {
    set found {}
    foreach pin $pins {
        if {[dict exists $insts [get_full_name [get_cells -of_objects $pin]]]} {
            lappend found $pin
        }
    }
    return $found
}

proc interface_port {port} {
    set name [get_full_name $port]
    foreach pattern {clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*} {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc port_register_pins {pins} {
    set inputs {}
    foreach port [all_inputs] {
        if {[interface_port $port]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[interface_port $port]} {
            lappend outputs $port
        }
    }
    set insts [dict create]
    foreach inst [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
        dict set insts [get_full_name $inst] 1
    }
    foreach inst [get_fanin -to $outputs -startpoints_only -flat -only_cells] {
        dict set insts [get_full_name $inst] 1
    }
    return [pins_of $pins $insts]
}

# Returns {count min mean max} of the rising arrival PROPERTY over PINS.
proc arrival_stats {label pins property} {
    if {[llength $pins] == 0} {
        error "no clock pins for $label"
    }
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
    return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}

# LATENCY AT ONE CORNER
# Early and late arrivals carry the functional constraints' OCV derates (0.95 and 1.05 on cells and nets). The
# underated arrival is read again with the derates taken off; skew is its spread over the pins of a row.
if {$latency_corner ne ""} {
    set rows [list \
        "clk port registers"  [port_register_pins [dict get $register_pins clk]] \
        "clk every register"  [dict get $register_pins clk] \
        "clk SRAM clock pins" $sram_pins \
        "pclk port registers" [port_register_pins [dict get $register_pins pclk]] \
        "pclk every register" [dict get $register_pins pclk]]
    set table [dict create]
    foreach {label pins} $rows {
        dict set table $label early [arrival_stats $label $pins arrival_min_rise]
        dict set table $label late [arrival_stats $label $pins arrival_max_rise]
    }
    unset_timing_derate
    foreach {label pins} $rows {
        dict set table $label underated [arrival_stats $label $pins arrival_max_rise]
    }
    puts "database    $db_file"
    puts "parasitics  $parasitics"
    puts "constraints $constraints, corner $latency_corner alone"
    puts "clock latency at $latency_corner (ps): rising arrival at the clock pin from the clock port"
    puts [format "%-20s %5s | %-23s | %-23s | %-23s %6s" "" pins "early (derated 0.95)" "late (derated 1.05)" \
        "underated" skew]
    puts [format "%-20s %5s | %7s %7s %7s | %7s %7s %7s | %7s %7s %7s %6s" "" "" \
        min mean max min mean max min mean max ""]
    foreach {label pins} $rows {
        set early [dict get $table $label early]
        set late [dict get $table $label late]
        set underated [dict get $table $label underated]
        puts [format "%-20s %5d | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f %6.1f" $label \
            [lindex $early 0] {*}[lrange $early 1 3] {*}[lrange $late 1 3] {*}[lrange $underated 1 3] \
            [expr {[lindex $underated 3] - [lindex $underated 1]}]]
    }

    # Neighbour skew: the largest difference of underated arrival between two registers of one clock whose clock
    # pins lie within the neighbour distance, and the mean over registers of each one's largest such difference.
    foreach name $clock_names {
        set bucket_size [expr {$neighbour_um * [$block getDbUnitsPerMicron]}]
        set limit [expr {$bucket_size * $bucket_size}]
        set buckets [dict create]
        set points {}
        foreach pin [dict get $register_pins $name] {
            set iterm [sta::sta_to_db_pin $pin]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set arrival [get_property $pin arrival_max_rise]
            set key [list [expr {int(floor($x / $bucket_size))}] [expr {int(floor($y / $bucket_size))}]]
            dict lappend buckets $key [list $x $y $arrival]
            lappend points [list $x $y $arrival {*}$key]
        }
        set worst 0.0
        set total 0.0
        set pairs 0
        foreach point $points {
            lassign $point x y arrival bx by
            set own 0.0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                    if {![dict exists $buckets $key]} {
                        continue
                    }
                    foreach other [dict get $buckets $key] {
                        lassign $other ox oy oarrival
                        set distance [expr {($ox - $x) * ($ox - $x) + ($oy - $y) * ($oy - $y)}]
                        if {$distance > $limit || ($ox == $x && $oy == $y && $oarrival == $arrival)} {
                            continue
                        }
                        incr pairs
                        set own [expr {max($own, abs($oarrival - $arrival))}]
                    }
                }
            }
            set worst [expr {max($worst, $own)}]
            set total [expr {$total + $own}]
        }
        if {$pairs == 0} {
            error "no two $name registers within $neighbour_um um"
        }
        puts [format "%s neighbour skew at %s (registers within %.0f um, underated): largest %.1f ps, mean of each\
            register's largest %.1f ps, %d pairs" $name $latency_corner $neighbour_um $worst \
            [expr {$total / [llength $points]}] [expr {$pairs / 2}]]
    }
    puts "CLOCK LATENCY $latency_corner DONE"
    exit 0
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

# By the step that inserted each cell, with its area, and by class within each step.
proc hold_step {name} {
    set leaf [lindex [split $name /] end]
    if {[regexp {^hold_(cts|groute|eco)_[0-9]+$} $leaf -> step]} {
        return $step
    }
    if {[regexp {^hold_(final|eco$|eco[0-9]+$)} $leaf]} {
        return final
    }
    if {[regexp {^hold([0-9]+)$} $leaf -> number]} {
        foreach {step highest} $::legacy_steps {
            if {$number <= $highest} {
                return $step
            }
        }
    }
    return "unnamed"
}
set units [$block getDbUnitsPerMicron]
set step_counts [dict create]
set step_area [dict create]
set step_class [dict create]
set hold_area 0.0
set hold_masters [dict create]
dict for {name class} $hold_buffers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    set step [hold_step $name]
    dict incr step_counts $step
    dict set step_area $step [expr {([dict exists $step_area $step] ? [dict get $step_area $step] : 0.0) + $area}]
    dict incr step_class "$step $class"
    dict incr hold_masters [$master getName]
    set hold_area [expr {$hold_area + $area}]
}
puts ""
puts [format "%-10s %8s %10s   %s" "hold cells by inserting step" "" "" ""]
puts [format "%-10s %8s %10s   %s" step cells "area um2" "scan/crossing/sram/functional/ports/unattributed"]
foreach step {cts groute eco final unnamed} {
    if {![dict exists $step_counts $step]} {
        continue
    }
    set split [lmap class {scan crossing sram functional ports unattributed} {
        expr {[dict exists $step_class "$step $class"] ? [dict get $step_class "$step $class"] : 0}
    }]
    puts [format "%-10s %8d %10.2f   %s" $step [dict get $step_counts $step] [dict get $step_area $step] [join $split /]]
}
puts [format "%-10s %8d %10.2f" all $hold_count $hold_area]
puts "hold cells by master: [join [lmap {master count} [lsort -stride 2 -index 0 $hold_masters] {expr {"$master $count"}}] {, }]"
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
if {$hold_target ne ""} {
    lassign $hold_target most_cells most_area
    if {$hold_count > $most_cells || $hold_area > $most_area} {
        puts [format "FAIL: %d hold cells of %.2f um2, target at most %d cells and %.1f um2" \
            $hold_count $hold_area $most_cells $most_area]
        exit 1
    }
    puts [format "hold cells within the target: %d of at most %d, %.2f um2 of at most %.1f" \
        $hold_count $most_cells $hold_area $most_area]
}
