source flow/session.tcl
open_design $::env(FLOW_BUILD)/3_2_stitch.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE CLONES
# A gate that drives hundreds of registers sits high in its own subtree, so its clock arrives far earlier than the
# registers' that compute its enable. Each gate is cloned until no copy drives more than 40 sinks, and each copy
# is moved to the middle of its sinks, which are split in halves across their longer spread.
set cluster_size 40

proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set points {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [$box xMin] [$box yMin]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $ordered] / 2}]
    return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $size] \
                   [split_sinks [lrange $ordered $half end] $size]]
}

proc move_to_middle {inst sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
    }
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend sinks $iterm
        }
    }
    set clusters [split_sinks $sinks $cluster_size]
    move_to_middle $gate [lindex $clusters 0]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
        [$clone findITerm GCLK] connect $net
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $net
        }
        move_to_middle $clone $cluster
        incr clones
    }
}
puts "clock gates: [llength $gates], clones added: $clones"
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
# Setup is repaired to 120 ps of slack where the logic allows, not to zero. The stage spread must stay within
# 195.5 ps, and a stage that meets the clock exactly sits 300 ps above the SRAM-bound update fetch.
repair_timing -setup -setup_margin 120 -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply net $net does not reach every placed cell"
    }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 3_place
