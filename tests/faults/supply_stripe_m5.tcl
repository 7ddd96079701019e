# Deliberate test bug: a VDD stripe on M5 across the core, where only via landings may be.
set db_file build/flow/3_place.odb
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    set db_file $::env(FLOORPLAN_DB)
}
read_db $db_file

set block [ord::get_db_block]
set net [$block findNet VDD]
if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    error "no VDD special wiring in $db_file"
}
set swire [lindex [$net getSWires] 0]
set layer [[ord::get_db_tech] findLayer M5]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$core xMin] + 20 * $dbu}]
odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + $dbu}] [$core yMax] STRIPE
write_db $db_file
