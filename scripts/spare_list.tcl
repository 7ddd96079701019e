# Lists the spare cell groups of a final database as an RST table for the integration notes: each group's cells and
# the bounding box that they stand in. SPARE_DB names the database (build/flow/6_final.odb).
set db_file [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "build/flow/6_final.odb"}]
if {![file readable $db_file]} {
    error "cannot read $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    error "no spare cell in $db_file"
}
set masters {}
set rows {}
foreach group [lsort -integer [dict keys $groups]] {
    set x0 ""
    foreach inst [dict get $groups $group] {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {$group == [lindex [lsort -integer [dict keys $groups]] 0]} {
            lappend masters "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    lappend rows [format "spare_%-4s %8.3f %8.3f %8.3f %8.3f" $group [expr {$x0 / $units}] [expr {$y0 / $units}] \
        [expr {$x1 / $units}] [expr {$y1 / $units}]]
}
puts "Each group: [join [lmap item $masters {lindex $item 1}] {, }]"
puts ""
puts "========== ======== ======== ======== ========"
puts "Group      x min    y min    x max    y max"
puts "========== ======== ======== ======== ========"
foreach row $rows {
    puts $row
}
puts "========== ======== ======== ======== ========"
