# The clock trees of a database of the tree stage or later: clock cells by master and by level, dummy loads, sinks
# per leaf net, and the power of the clock network at the typical corner with the constraints' default activity
# (the clock toggles every cycle, data at 10%), on placement parasitics or on TREE_SPEF where given. TREE_DB names the
# database (build/flow/4_cts.odb). The power figure compares trees; sign-off's power check, in the workload's
# activity on extracted parasitics, is the figure of record.
set ::clock_tree_built 1
source $::env(FLOW_BUILD)/platform.tcl
source $::env(PLATFORM_TCL)
set db_file [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : "$::env(FLOW_BUILD)/4_cts.odb"}]
set spef_file [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
foreach path [list $db_file $spef_file] {
    if {$path ne "" && ![file readable $path]} {
        error "cannot read $path"
    }
}
define_corners typical
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Clock cells: every buffer, inverter and clock gate on a net below clk or pclk, with its level (cells from the port).
set masters [dict create]
set levels [dict create]
set leaf_sinks {}
set dummy 0
set dummy_masters [dict create]
set pending {}
foreach name {clk pclk} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no clock net $name"
    }
    lappend pending [list $net 0]
}
set seen [dict create]
while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            set output NULL
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set output [$other getNet]
                }
            }
            if {$output eq "NULL"} {
                incr dummy
                dict incr dummy_masters $master
                continue
            }
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            dict incr masters $master
            dict incr levels [expr {$level + 1}]
            lappend pending [list $output [expr {$level + 1}]]
        } else {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaf_sinks $sinks
    }
}
set cells [tcl::mathop::+ {*}[dict values $masters]]
puts "database $db_file, parasitics [expr {$spef_file eq "" ? "placement estimate" : [file tail $spef_file]}]"
puts "clock cells below clk and pclk: $cells, dummy loads $dummy ([join [lmap {m c} $dummy_masters {expr {"$m $c"}}] {, }])"
puts "by master: [join [lmap {m c} [lsort -stride 2 -index 0 $masters] {expr {"$m $c"}}] {, }]"
puts "by level:  [join [lmap {l c} [lsort -stride 2 -index 0 -integer $levels] {expr {"$l: $c"}}] {, }]"
set leaf_sinks [lsort -integer $leaf_sinks]
puts [format "nets with register or macro sinks: %d, sinks per net min %d, median %d, max %d, mean %.1f" \
    [llength $leaf_sinks] [lindex $leaf_sinks 0] [lindex $leaf_sinks [expr {[llength $leaf_sinks] / 2}]] \
    [lindex $leaf_sinks end] [expr {double([tcl::mathop::+ {*}$leaf_sinks]) / [llength $leaf_sinks]}]]
report_power
report_clock_skew
