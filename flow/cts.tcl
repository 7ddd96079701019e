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
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# LEAVES FOR THE SRAMS
# Leaves are the nets of the ungated clk tree that drive registers or clock gates. Each SRAM takes the leaf whose
# buffer lies nearest to its clock pin.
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
    $pin connect $nearest
    puts [format "%s on %s, %.1f um from its buffer" [[$pin getInst] getName] [$nearest getName] \
        [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the constraints read only once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# REPAIR
# Hold is repaired at both corners with a margin, since the SRAM inputs need about 50 ps of hold and sign-off
# extracts its own parasitics.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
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
