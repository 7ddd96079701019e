source flow/session.tcl
open_design $::env(FLOW_BUILD)/3_3_spares.odb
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
# Release 1.0's tree balanced its leaves with 653 dummy loads (inverters and buffers whose outputs drive nothing) and
# clustered the ungated registers about eight to a leaf: 1,441 buffers, and 9.24 mW in the clock group at TT with
# the constraints' default activity (scripts/tree_report.tcl on its tree stage). Without dummy loads the same tree
# drew 7.87 mW; with leaves of up to 30 registers within 60 um as well, 1,013 buffers and 5.62 mW, at about the same
# latency (port registers 398.5 ps against 397.6 ps at SS) and skew. Leaves of 20 within 50 um gave 5.90 mW.
# Buffer lists without BUFx12 made the tree later (port registers 416 ps), so the list stays.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -dont_use_dummy_load \
    -clustering_unbalance_ratio 0.8 -repair_clock_nets -apply_ndr none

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

# ROOT DELAYS
# The port budgets count from each clock's mean arrival, so the arcs that the SoC reads move with the tree's latency.
# Delay buffers at each clock's root bring the mean latency of its port registers at SS up to that of release 1.0's
# tree at this stage, measured by scripts/tree_latency.tcl on the tree stage of a build of release 1.0 (the
# commit 2334926): clk 397.6 ps, pclk 382.9 ps. Release 1.0 delayed pclk to the mean latency of every clk register,
# since in test one tester clock drives both clock ports and each ps by which pclk arrives ahead of clk is hold that
# the shift paths from pclk into clk buy with buffers; its pclk target keeps that.
source flow/latency.tcl
set root_targets {clk 397.6 pclk 382.9}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach {clock target} $root_targets {
    set root_net [$block findNet $clock]
    set pins [port_register_pins $clock]
    set latency [mean_arrival $pins]
    puts [format "%s port registers: mean latency at SS %.1f ps after the tree, target %.1f ps" $clock $latency $target]
    set step 0.0
    set delay_count 0
    while {$latency + $step / 2 < $target} {
        if {$delay_count == 16} {
            error "$clock still [format %.1f [expr {$target - $latency}]] ps early after 16 delay buffers"
        }
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0} {
            error "$clock drives nothing"
        }
        set anchor [[lindex $loads 0] getInst]
        set buffer [odb::dbInst_create $block $delay_master "${clock}_delay_$delay_count"]
        set delayed [odb::dbNet_create $block "${clock}_delayed_$delay_count"]
        $delayed setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $delayed
        }
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation {*}[$anchor getLocation]
        $buffer setPlacementStatus PLACED
        incr delay_count
        estimate_parasitics -placement
        set now [mean_arrival $pins]
        set step [expr {$now - $latency}]
        set latency $now
    }
    puts [format "%s delay buffers: %d, port registers' mean latency at SS now %.1f ps" $clock $delay_count $latency]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the constraints read only once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER BY CLOCK BRANCH
# The chains were ordered on placement alone. A shift hop's hold slack rests less on the difference of the two clock
# arrivals than on how much of the two clock paths is shared, since the OCV derates (0.95 early, 1.05 late) apply to
# the part that is not. On release 1.0's placement and tree (built without dummy loads), before any repair, hops
# between registers of one leaf net had 21.9 ps of hold slack on average and none under the repair's 10 ps margin,
# hops between leaves of one parent 19.4 ps (20 of 1,405 under), and hops between farther branches 7.3 ps (3,002 of
# 4,907 under), even where the capturing register was clocked up to 5 ps earlier. Each clock run of a chain is
# therefore ordered greedily: among the first few registers not yet taken, in placement order, the next is the
# nearest on the last one's leaf net, else the nearest on a leaf of the same parent, else the first. The lookahead
# keeps hops between neighbours. Ordering whole runs along the tree left 1,253 far hops but 63,000 um of hops, whose
# loads on the registers' outputs cost 72 ps of setup at this stage. A lookahead of 24 left 2,727 far hops in
# 27,200 um (release 1.0's order: 30,500 um) and 2,544 hold endpoints under the 10 ps margin; one of 48 left 2,281
# in 36,400 um, 2,093 endpoints under the same margin, for 22 ps of setup at this stage that the repair wins back.
# Release 1.0 ordered each window of 12 flops by arrival alone, from the latest to the earliest, and 4,286 hold
# buffers stood on shift hops. A synchronizer pair moves as one, and each lockup latch stays at its clock change,
# clocked by the new flop before it.
source scripts/scan_chains.tcl
set first_stages {{*/u_*_sync/meta*} {*_reset/stages\[0\]*}}

set scan_lookahead 48                                ;# flops, keeps hops between neighbours
source flow/scan_order.tcl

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
set before {0 0 0 0 0 0}
set after {0 0 0 0 0 0}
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
    set ordered [concat [tree_order [lrange $stages 0 end-$tail_count] $scan_lookahead greedy] \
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
foreach {label figures} [list "placement order" $before "tree order" $after] {
    puts [format "scan hops in %s: %d flop to flop, %d on one leaf, %d on leaves of one parent, %d farther apart\
        (%d of them capturing later), %.0f um of hops" $label {*}[lrange $figures 0 4] \
        [expr {[lindex $figures 5] / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

report_clock_skew
report_worst_slack -max
report_worst_slack -min
save_stage 4_1_tree
