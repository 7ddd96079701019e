source flow/session.tcl
open_design $::env(FLOW_BUILD)/3_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set balance_limit 2.0                                ;# percent of the longest chain
set stripe_count 48
set lockup_master_name DLLx1_ASAP7_75t
set first_stages {{*/u_*_sync/meta*} {*_reset/stages\[0\]*}}   ;# mpr_sync and mpr_reset_sync

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# CLOCK DOMAINS
# A flop's clock is followed back through buffers and clock gates to its port.
proc clock_port {net} {
    set start [$net getName]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} {
            error "clock net $start has no driver"
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net $start reaches [plain_name $inst] ($master), neither a buffer nor a clock gate"
        }
        if {$net eq "NULL"} {
            error "clock net $start ends on an unconnected input of [plain_name $inst]"
        }
    }
    error "clock net $start is deeper than 64 cells"
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    if {![string match SDFH* $master]} {
        error "[plain_name $inst] ($master) is not a rising-edge scan flop"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan flop [plain_name $inst] has no clock"
    }
    set port [clock_port $clock_net]
    if {$port ni {clk pclk}} {
        error "scan flop [plain_name $inst] is clocked from port $port"
    }
    dict set domain $inst $port
    lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops"
}
puts "scan flops: $flop_count"

# SYNCHRONIZER FIRST STAGES
set first_stage [dict create]
foreach pattern $first_stages {
    set matched 0
    foreach inst $flops {
        if {[string match $pattern [plain_name $inst]]} {
            dict set first_stage $inst 1
            incr matched
        }
    }
    if {$matched == 0} {
        error "no scan flop matches the synchronizer pattern $pattern"
    }
}
puts "synchronizer first stages: [dict size $first_stage]"

# SYNCHRONIZER SECOND STAGES
# A first stage may feed nothing but its second stage, scan path included, so the second stage always follows it
# in its chain. It is the scan flop whose D the first stage drives, directly or through the reset gating.
set second_stage [dict create]
set is_second [dict create]
dict for {first unused} $first_stage {
    set found {}
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {![[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} {
        error "synchronizer [plain_name $first] drives [llength $found] scan flops"
    }
    dict set second_stage $first [lindex $found 0]
    dict set is_second [lindex $found 0] 1
}

# ORDER
# The core is cut into horizontal stripes, walked left to right and right to left in turn, and the walk is cut
# into equal chains.
set core [$block getCoreArea]
set stripe_height [expr {double([$core dy]) / $stripe_count}]
set keyed {}
foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stripe [expr {min($stripe_count - 1, max(0, int(($y - [$core yMin]) / $stripe_height)))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $y $inst]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
set walk {}
foreach item $keyed {
    if {![dict exists $is_second [lindex $item 3]]} {
        lappend walk [lindex $item 3]
    }
}

# Within a chain the flops of each domain stay together, in walk order, and the domain met first leads.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * [llength $walk] / $chain_count}]
    set segment [lrange $walk $start [expr {$end - 1}]]
    set start $end
    set runs [dict create]
    foreach inst $segment {
        dict lappend runs [dict get $domain $inst] $inst
    }
    set ordered [concat {*}[dict values $runs]]

    # A synchronizer's first stage never drives scan_out, so it swaps with the last other flop of its run.
    set last [expr {[llength $ordered] - 1}]
    if {[dict exists $first_stage [lindex $ordered $last]]} {
        set tail_domain [dict get $domain [lindex $ordered $last]]
        set swap -1
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $ordered $index]
            if {[dict get $domain $inst] ne $tail_domain} {
                break
            }
            if {![dict exists $first_stage $inst]} {
                set swap $index
                break
            }
        }
        if {$swap < 0} {
            error "chain $chain can only end on a synchronizer's first stage"
        }
        set moved [lindex $ordered $swap]
        lset ordered $swap [lindex $ordered $last]
        lset ordered $last $moved
    }

    set paired {}
    foreach inst $ordered {
        lappend paired $inst
        if {[dict exists $second_stage $inst]} {
            lappend paired [dict get $second_stage $inst]
        }
    }
    lappend chains $paired
}

# BALANCE
set lengths [lmap chain $chains {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
if {[llength $chains] != $chain_count || $spread > $balance_limit} {
    error "chains of $shortest to $longest flops ($spread%) in [llength $chains] chains"
}

# STITCH
# Each SI leaves its own QN for the previous stage's output. A lockup latch sits where a chain changes clock,
# clocked by the flop before it, and stands on that flop's site until detailed placement moves it aside.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockups {}
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ordered [lindex $chains $chain]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set port_net [$in_port getNet]
    if {$port_net eq "NULL" || [llength [$port_net getITerms]] > 0} {
        error "scan_in\[$chain\] is on no net or already has loads"
    }

    # The port buffers went in before the chains had loads, so each scan input gets its own here, at its pin.
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous_net
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    $buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED

    set previous NULL
    set latch_count 0
    foreach inst $ordered {
        if {$previous ne "NULL" && [dict get $domain $previous] ne [dict get $domain $inst]} {
            if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$previous getMaster] getName] -> flavour]} {
                error "no Vt flavour in [[$previous getMaster] getName]"
            }
            set latch_master [$db findMaster ${lockup_master_name}_$flavour]
            if {$latch_master eq "NULL"} {
                error "no lockup latch ${lockup_master_name}_$flavour"
            }
            set latch_name "scan_lockup_${chain}_$latch_count"
            set latch [odb::dbInst_create $block $latch_master $latch_name]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $previous_net
            $latch setOrient [$previous getOrient]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            lappend lockups $latch_name
            incr latch_count
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $output connect $previous_net
        }
        set previous $inst
    }

    # The last QN takes the place of the tie cell behind the scan_out port buffer.
    set net [$out_port getNet]
    set load $out_port
    for {set depth 0} {$depth < 8} {incr depth} {
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} {
            error "scan_out\[$chain\] has no driver"
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            break
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "scan_out\[$chain\] is driven by [plain_name $inst] ($master), not by a tie cell"
        }
        set load [$inst findITerm A]
        set net [[$inst findITerm A] getNet]
    }
    if {![string match TIE* $master]} {
        error "scan_out\[$chain\] reaches no tie cell"
    }
    $load disconnect
    $load connect $previous_net
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    lappend report [list $chain [llength $ordered] $latch_count [plain_name [lindex $ordered 0]] \
        [plain_name [lindex $ordered end]] [llength $ordered]]
}
puts "lockup latches: [llength $lockups]"

global_connect

# REPORT
set channel [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
puts $channel [format "%-5s %6s %7s %11s  %-40s %s" chain flops lockups inversions first last]
foreach row $report {
    lassign $row chain length latches first last inversions
    puts $channel [format "%-5d %6d %7d %11d  %-40s %s" $chain $length $latches $inversions $first $last]
}
puts $channel ""
puts $channel [format "flops %d, chains of %d to %d (spread %.2f%%), lockup latches %d" \
    $flop_count $shortest $longest $spread [llength $lockups]]
close $channel

save_stage 3_2_stitch
