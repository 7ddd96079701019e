source flow/session.tcl
open_design $::env(FLOW_BUILD)/3_place.odb
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, balanced apart from the registers. The SRAM clock pins are
# taken off the clock net for the build and then hung on the nearest leaf of the register tree.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "SRAM [$inst getName] is not clocked from the clk port"
        }
        $pin disconnect
        lappend sram_pins $pin
    }
}
if {[llength $sram_pins] != 5} {
    error "expected 5 SRAM clock pins, found [llength $sram_pins]"
}

# TREE
# Clock wires are estimated on M5, where most of the trunk runs. The platform's default is 51 ohm/um, M5 has 19.
# Clusters may be up to 80% unbalanced. With the default, the branch for the lower left of the L lands east of the
# template SRAMs, whose registers then hang on leaf wires of up to 120 um: 108 ps of skew in a tree alone on run 9's
# placement against 62. Building without obstruction awareness gave 43 ps there, but the repair after it stops with a
# segmentation fault on the frozen netlist's placement.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -clustering_unbalance_ratio 0.8 -repair_clock_nets -apply_ndr none

# LEAVES FOR THE SRAMS
# Leaves are the nets of the ungated clk tree that drive registers or clock gates. Each SRAM starts from the leaf
# whose buffer lies nearest to its clock pin.
set sram_levels 3                                    ;# tree levels above the leaf
set sram_tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            # Dummy loads that balance a leaf drive nothing.
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        } elseif {[string match SDF* $master] || [string match ICG* $master] || [string match DLL* $master]} {
            incr sinks
        }
    }
    if {$sinks > 0 && [$net getName] ne "clk"} {
        lappend leaves $net
    }
}
puts "register tree leaves: [llength $leaves]"
if {[llength $leaves] == 0} {
    error "no leaf of the clk tree found"
}

foreach pin $sram_pins {
    lassign [pin_location $pin] x y
    set nearest ""
    set best 0
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [pin_location $iterm] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $net
                    set best $distance
                }
            }
        }
    }

    # Useful skew: the SRAM inputs have 50 ps of hold at every corner, while the paths into and out of the SRAMs keep
    # over 100 ps of setup slack at SS, so each SRAM is clocked from a few levels above its leaf in place of input
    # hold buffers. Its 25 fF clock pin gets a buffer of its own, so the trunk above does not slow every register
    # below it.
    set net $nearest
    for {set level 0} {$level < $sram_levels} {incr level} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set above [[$driver findITerm A] getNet]
        if {[$above getName] eq "clk"} {
            break
        }
        set net $above
    }
    set sram [$pin getInst]
    set tap [odb::dbInst_create $block $sram_tap_master "[$sram getName]_clock_tap"]
    set tap_net [odb::dbNet_create $block "[$sram getName]_clock"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $pin connect $tap_net
    foreach iterm [$nearest getITerms] {
        if {[$iterm isOutputSignal]} {
            $tap setLocation {*}[[$iterm getInst] getLocation]
        }
    }
    $tap setPlacementStatus PLACED
    puts [format "%s on %s through its own buffer, %d levels above %s, %.1f um from that leaf's buffer" \
        [$sram getName] [$net getName] $level [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

# PCLK INSERTION DELAY
# In test one tester clock drives both clock ports, so each ps by which the pclk tree arrives ahead of the clk tree
# is hold that the shift paths from pclk into clk buy with buffers. Delay buffers at the pclk root bring its mean
# register latency up to that of clk at the slow corner. The functional mode treats the two clocks as asynchronous.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_register_latency {clock} {
    set values {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $values] == 0} {
        error "no register clocked by $clock"
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pclk_net [$block findNet pclk]
set clk_latency [mean_register_latency clk]
set pclk_latency [mean_register_latency pclk]
puts [format "mean register latency at SS: clk %.1f ps, pclk %.1f ps" $clk_latency $pclk_latency]
set step 0.0
set delay_count 0
while {$pclk_latency + $step / 2 < $clk_latency} {
    if {$delay_count == 16} {
        error "pclk still [format %.1f [expr {$clk_latency - $pclk_latency}]] ps early after 16 delay buffers"
    }
    set loads {}
    foreach iterm [$pclk_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "pclk drives nothing"
    }
    set anchor [[lindex $loads 0] getInst]
    set buffer [odb::dbInst_create $block $delay_master "pclk_delay_$delay_count"]
    set delayed [odb::dbNet_create $block "pclk_delayed_$delay_count"]
    $delayed setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$buffer findITerm A] connect $pclk_net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}[$anchor getLocation]
    $buffer setPlacementStatus PLACED
    incr delay_count
    estimate_parasitics -placement
    set latency [mean_register_latency pclk]
    set step [expr {$latency - $pclk_latency}]
    set pclk_latency $latency
}
puts [format "pclk delay buffers: %d, mean register latency at SS now %.1f ps" $delay_count $pclk_latency]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the constraints read only once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER BY CLOCK ARRIVAL
# The chains were ordered on placement alone, so a shift hop often runs from an early leaf of the tree to a late
# one and needs hold buffers for the whole difference. Each clock run of a chain is cut into windows of a few
# neighbouring flops, and each window is ordered from the latest clock arrival to the earliest. A synchronizer pair
# moves as one, and each lockup latch stays at its clock change, clocked by the new flop before it.
source scripts/scan_chains.tcl
set scan_window 12                                   ;# flops, keeps hops between neighbours
set first_stages {{*/u_*_sync/meta*} {*_reset/stages\[0\]*}}

proc clock_arrival {inst} {
    set value [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [$inst getName]"
    }
    return $value
}

proc stage_input {inst} {
    $inst findITerm [expr {[scan_element_kind [$inst getMaster]] eq "lockup" ? "D" : "SI"}]
}

proc is_first_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc location_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Hops inside a clock run that capture later than they launch, their summed lateness, and the hop length.
proc order_figures {stages} {
    set late 0
    set lateness 0.0
    set length 0
    set previous NULL
    foreach inst $stages {
        if {$previous ne "NULL"} {
            incr length [location_distance $previous $inst]
            if {[scan_element_kind [$inst getMaster]] eq "flop" && [scan_element_kind [$previous getMaster]] eq "flop"} {
                set difference [expr {[clock_arrival $inst] - [clock_arrival $previous]}]
                if {$difference > 0} {
                    incr late
                    set lateness [expr {$lateness + $difference}]
                }
            }
        }
        set previous $inst
    }
    list $late $lateness $length
}

proc window_order {stages window} {
    set ordered {}
    set run {}
    foreach inst [concat $stages NULL] {
        if {$inst ne "NULL" && [scan_element_kind [$inst getMaster]] eq "flop"} {
            lappend run $inst
            continue
        }

        # Units of the run; a first stage keeps its second stage behind it.
        set units {}
        for {set index 0} {$index < [llength $run]} {incr index} {
            set member [lindex $run $index]
            set unit [list $member]
            if {[is_first_stage $member]} {
                incr index
                lappend unit [lindex $run $index]
            }
            lappend units [list [clock_arrival $member] $unit]
        }
        for {set start 0} {$start < [llength $units]} {incr start $window} {
            set slice [lsort -real -decreasing -index 0 [lrange $units $start [expr {$start + $window - 1}]]]

            # The scan input port times its hold against the mean clock arrival, so the chain opens on the earliest
            # flop of its first window.
            if {[llength $ordered] == 0} {
                set slice [linsert [lrange $slice 0 end-1] 0 [lindex $slice end]]
            }
            foreach unit $slice {
                lappend ordered {*}[lindex $unit 1]
            }
        }
        set run {}
        if {$inst ne "NULL"} {
            lappend ordered $inst
        }
    }
    return $ordered
}

proc chain_stages {chain block} {
    set stages {}
    set repeaters {}
    foreach element [dict get $chain elements] {
        lassign $element name master kind
        switch $kind {
            flop - lockup { lappend stages [$block findInst $name] }
            buffer { lappend repeaters [$block findInst $name] }
            default { error "scan chain [dict get $chain index] has a $kind ($name)" }
        }
    }
    list $stages $repeaters
}

set chains [scan_chains $block 16]
set before {0 0.0 0}
set after {0 0.0 0}
foreach chain $chains {
    if {[dict get $chain status] ne "ok"} {
        error "scan chain [dict get $chain index] [dict get $chain reason]"
    }
    lassign [chain_stages $chain $block] stages repeaters

    # The last stage stays last: the buffers between it and scan_out can also drive its functional loads, so a new
    # last stage would take those loads over. A second stage keeps its first stage in front of it.
    set tail_count 1
    if {[llength $stages] > 1 && [is_first_stage [lindex $stages end-1]]} {
        set tail_count 2
    }
    set ordered [concat [window_order [lrange $stages 0 end-$tail_count] $scan_window] \
        [lrange $stages end-[expr {$tail_count - 1}] end]]
    set before [lmap total $before figure [order_figures $stages] {expr {$total + $figure}}]
    set after [lmap total $after figure [order_figures $ordered] {expr {$total + $figure}}]

    # The scan_out load and the net into the first stage stay where they are.
    set head_net [[stage_input [lindex $stages 0]] getNet]
    set tail_net [scan_output_net [lindex $stages end]]
    set outputs [scan_stages_after $tail_net]
    if {[llength $outputs] != 1 || [lindex $outputs 0 0] ne "port"} {
        error "scan chain [dict get $chain index] does not end at its scan_out port"
    }
    set path [lindex $outputs 0 2]
    if {[llength $path] == 0} {
        set tail_load [$block findBTerm [lindex $outputs 0 1]]
    } else {
        set tail_load NULL
        foreach iterm [[lindex $path 0] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $tail_net} {
                set tail_load $iterm
            }
        }
    }

    set previous_net $head_net
    set previous NULL
    foreach inst $ordered {
        set input [stage_input $inst]
        if {[$input getNet] ne $previous_net} {
            $input disconnect
            $input connect $previous_net
        }
        if {[scan_element_kind [$inst getMaster]] eq "lockup"} {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [[$previous findITerm CLK] getNet]
            $inst setLocation {*}[$previous getLocation]
            $inst setPlacementStatus PLACED
        }
        set previous_net [scan_output_net $inst]
        set previous $inst
    }
    if {$tail_load eq "NULL"} {
        error "no scan_out load on [$tail_net getName]"
    }
    if {[$tail_load getNet] ne $previous_net} {
        $tail_load disconnect
        $tail_load connect $previous_net
    }

    # Placement buffers left without loads go.
    foreach repeater [lreverse $repeaters] {
        set output [scan_output_net $repeater]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $output
        }
    }
}
puts [format "scan hops capturing late: %d (%.0f ps in all, %.0f um of hops) before, %d (%.0f ps, %.0f um) after" \
    [lindex $before 0] [lindex $before 1] [expr {[lindex $before 2] / 1000.0}] \
    [lindex $after 0] [lindex $after 1] [expr {[lindex $after 2] / 1000.0}]]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# REPAIR
# Slew and capacitance carry a 20% margin, the rise of the worst high-fanout net's slew from global-route
# parasitics to extraction in the last routed run.
repair_design -slew_margin 20 -cap_margin 20
# Setup keeps the placement stage's 120 ps margin, which holds the stage spread.
repair_timing -setup -setup_margin 120 -repair_tns 100

# Hold takes the margin of the global-route stage, not more. A direct scan hop between flops on equal clocks has
# about 12 ps of hold slack at FF, so a larger margin buffers thousands of hops that meet hold, and a buffer placed
# here is never taken out. A smaller one leaves the repair to global-route parasitics, where it runs far slower.
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

save_stage 4_cts
