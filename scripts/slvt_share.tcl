set db_file [expr {[info exists ::env(SLVT_DB)] && $::env(SLVT_DB) ne "" ? $::env(SLVT_DB) : "build/flow/6_final.odb"}]
set limit_pct 35.0

proc give_up {message} {
    puts "FAIL: $message"
    puts "CHECK SLVT FAIL"
    exit 1
}

puts "slvt_share: $db_file"
if {![file readable $db_file]} {
    give_up "$db_file not found"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$db_file holds no block"
}

# CELL COUNT BY FLAVOUR
# Fill and decap are CORE SPACER in the kit and taps CORE WELLTAP, so they drop out by class.
set counts [dict create L 0 SL 0 R 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } elseif {$name ni $unknown} {
        lappend unknown $name
    }
}
if {[llength $unknown] > 0} {
    give_up "[llength $unknown] standard cell masters of no known flavour, first [lindex $unknown 0]"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    give_up "no standard cells in $db_file"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts "INFO: $total standard cells, LVT [dict get $counts L], SLVT [dict get $counts SL], RVT [dict get $counts R]"
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit_pct} {
    puts [format "FAIL: SLVT share %.2f%% above %.1f%%" $share $limit_pct]
    puts "CHECK SLVT FAIL"
    exit 1
}
puts [format "INFO: SLVT share within %.1f%%" $limit_pct]
puts "CHECK SLVT PASS"
