# Deliberate test bug: a routed signal net gets a 10 um jog on M8, above the top signal layer.
set db_file build/flow/6_final.odb
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    set db_file $::env(FLOORPLAN_DB)
}
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M8]
set target NULL
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 0} {
        set target $net
        break
    }
}
if {$target eq "NULL"} {
    error "no routed signal net in $db_file"
}

set box [[lindex [$target getITerms] 0] getBBox]
set x [$box xMin]
set y [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * $dbu}] $y
$encoder end
puts "M8 jog on [$target getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
write_db $db_file
