# Deliberate test bug: buffers worth 2% of the core area are added, as a netlist that outgrew the outline would bring.
set db_file build/flow/2_6_scan.odb
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    set db_file $::env(FLOORPLAN_DB)
}
read_db $db_file

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
if {$master eq "NULL"} {
    error "no BUFx24_ASAP7_75t_L in $db_file"
}
set core [$block getCoreArea]
set extra [expr {0.02 * [$core dx] * [$core dy]}]
set count [expr {int(ceil($extra / ([$master getWidth] * [$master getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master utilization_extra_$i
}
puts "$count buffers added"
write_db $db_file
