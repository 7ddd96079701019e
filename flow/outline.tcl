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
# The flops are counted at the size of their scan twins, which replace them after the floorplan. The figures go
# to the report only.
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
# The outline was sized at the second RTL freeze for 54% of the L core and is fixed here. The die is its bounding box less the
# top-right quarter, and the core keeps the margin on every edge, the notch's included.
set die_width 190.296
set die_height 190.080
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set rows [expr {($die_height - 2 * $margin) / $row_height}]
set taps [expr {$rows * (0.75 * $die_width / (2 * $tap_distance) + 2)}]
set tap_area [expr {$taps * [master_area $tap_master]}]

set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set core_l_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - ($die_width - $notch_x) * ($die_height - $notch_y)}]

set report [open $::env(FLOW_REPORTS)/outline.rpt w]
puts $report [format "standard cells     %9.1f um2" $cell_area]
puts $report [format "scan replacement   %9.1f um2 (%d flops)" $scan_extra $flop_count]
puts $report [format "taps (estimate)    %9.1f um2" $tap_area]
puts $report [format "macros             %9.1f um2" $macro_area]
puts $report [format "L core             %9.1f um2 at %.2f%%" $core_l_area [expr {100 * ($cell_area + $scan_extra + $tap_area + $macro_area) / $core_l_area}]]
puts $report [format "die                %.3f x %.3f um" $die_width $die_height]
puts $report [format "notch              %.3f x %.3f um" [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
close $report
