# Deliberate test bug: s_axis_tdata[0] is moved from the notch to the bottom edge.
set db_file build/flow/3_place.odb
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    set db_file $::env(FLOORPLAN_DB)
}
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {0.012 + 0.048 * round(([$die xMax] * 0.75 / $dbu - 0.012) / 0.048)}]
place_pin -pin_name {s_axis_tdata[0]} -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
write_db $db_file
