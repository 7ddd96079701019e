# Deliberate test bug: a spare flop's clock pin is taken off its tie cell and hung on the clk port's net.
set db_file build/flow/6_final.odb
if {[info exists ::env(SCAN_DB)] && $::env(SCAN_DB) ne ""} {
    set db_file $::env(SCAN_DB)
}

# Spare flops in use are clocked by design, so the fault takes one that SPARES_USED does not name.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set channel [open $::env(SPARES_USED)]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*(#|$)} $line]} {
            lappend used [lindex [regexp -inline -all {\S+} $line] 0]
        }
    }
    close $channel
}

read_db $db_file
set block [ord::get_db_block]
set spare NULL
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]
            && [$inst getName] ni $used} {
        set spare $inst
        break
    }
}
if {$spare eq "NULL"} {
    error "no unused spare flop in $db_file"
}
# The spare flops and their tie nets are marked do-not-touch, which refuses a new connection.
$spare setDoNotTouch 0
set pin [$spare findITerm CLK]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [$block findNet clk]
puts "[$spare getName]/CLK now on clk"
write_db $db_file
