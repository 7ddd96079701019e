# TARGETS
set utilization 0.54   ;# cells, taps and macros over the L core
set height_target 190.0
set margin 1.08        ;# die edge to core, 20 sites and 4 rows
set tap_distance 25.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# CELL AND MACRO AREA
# The flops are counted at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
        set scan_master [[ord::get_db] findMaster SDF$edge${drive}_$flavour]
        set scan_extra [expr {$scan_extra + [master_area $scan_master] - [master_area $master]}]
        incr flop_count
    }
}

# SIZE
# The die is its bounding box less the top-right quarter, and the core keeps the margin on every edge, the notch's
# included. The height is held at the target and the width is solved for the core area. The tap count depends on
# the width, so the width is solved twice. Each row has a tap every two tap distances, staggered against its
# neighbours, and one endcap at each end.
set die_height [expr {2 * $row_height * round($height_target / (2 * $row_height))}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set die_width $height_target
for {set pass 0} {$pass < 2} {incr pass} {
    set rows [expr {($die_height - 2 * $margin) / $row_height}]
    set taps [expr {$rows * (0.75 * $die_width / (2 * $tap_distance) + 2)}]
    set tap_area [expr {$taps * [master_area $tap_master]}]
    set core_area [expr {($cell_area + $scan_extra + $tap_area + $macro_area) / $utilization}]
    set die_width [expr {($core_area + 2 * $margin * ($die_height - 2 * $margin)) / (0.75 * $die_height - 2 * $margin)}]
}
set die_width [expr {4 * $site_width * ceil($die_width / (4 * $site_width))}]

set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set core_l_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - ($die_width - $notch_x) * ($die_height - $notch_y)}]

set report [open $::env(FLOW_REPORTS)/outline.rpt w]
puts $report [format "standard cells     %9.1f um2" $cell_area]
puts $report [format "scan replacement   %9.1f um2 (%d flops)" $scan_extra $flop_count]
puts $report [format "taps (estimate)    %9.1f um2" $tap_area]
puts $report [format "macros             %9.1f um2" $macro_area]
puts $report [format "L core             %9.1f um2 at %.0f%%" $core_l_area [expr {100 * ($cell_area + $scan_extra + $tap_area + $macro_area) / $core_l_area}]]
puts $report [format "die                %.3f x %.3f um" $die_width $die_height]
puts $report [format "notch              %.3f x %.3f um" [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
close $report
