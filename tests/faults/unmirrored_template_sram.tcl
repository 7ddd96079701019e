# Deliberate test bug: one template SRAM is turned back to R0, so its pins face the west edge.
set db_file build/flow/3_place.odb
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    set db_file $::env(FLOORPLAN_DB)
}
read_db $db_file

set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set origin [list [$box xMin] [$box yMin]]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$origin
        $inst setPlacementStatus $status
        set flipped 1
        break
    }
}
if {!$flipped} {
    error "no fakeram_256x128 in $db_file"
}
write_db $db_file
