# Deliberate test bug: 3,000 hold cells more than the layout has, named as the tree stage names its own.
set db_file build/flow/6_final.odb
if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
    set db_file $::env(CLOCK_DB)
}
read_db $db_file
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
if {$master eq "NULL"} {
    error "no master HB1xp67_ASAP7_75t_L"
}
for {set index 0} {$index < 3000} {incr index} {
    odb::dbInst_create $block $master "hold_cts_[expr {9000000 + $index}]"
}
puts "3000 hold cells added"
write_db $db_file
