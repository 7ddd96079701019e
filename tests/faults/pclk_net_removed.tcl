# Deliberate test bug: the net from the pclk port is taken out, so the APB registers lose their clock.
set db_file build/flow/6_final.odb
if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
    set db_file $::env(CLOCK_DB)
}
read_db $db_file

set block [ord::get_db_block]
set net [$block findNet pclk]
if {$net eq "NULL"} {
    error "no net pclk in $db_file"
}
foreach iterm [$net getITerms] {
    $iterm disconnect
}
odb::dbNet_destroy $net
puts "net pclk removed"
write_db $db_file
