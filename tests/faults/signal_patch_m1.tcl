# Deliberate test bug: a routed signal net gets an M1 patch 2 um away from every pin of its cells.
set db_file build/flow/6_final.odb
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    set db_file $::env(FLOORPLAN_DB)
}
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M1]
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

# The patch hangs off the first point of the wire, which the encoder needs as the path's start.
set box [[lindex [$target getITerms] 0] getBBox]
set x [expr {[$box xMax] + 2 * $dbu}]
set y [$box yMin]
set size [expr {$dbu / 50}]
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addRect 0 0 $size $size
$encoder end
puts "M1 patch on [$target getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
write_db $db_file
