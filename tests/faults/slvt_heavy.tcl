# Deliberate test bug: LVT cells are swapped for their SLVT twins until 40% of the standard cells are SLVT.
set db_file build/flow/6_final.odb
if {[info exists ::env(SLVT_DB)] && $::env(SLVT_DB) ne ""} {
    set db_file $::env(SLVT_DB)
}
read_db $db_file

set db [ord::get_db]
set block [ord::get_db_block]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # The spare cells are marked do-not-touch, which refuses a new master.
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$inst isDoNotTouch]} continue
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    lappend cells $inst
}

set target [expr {int(ceil(0.40 * [llength $cells]))}]
foreach inst $cells {
    if {$slvt >= $target} break
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr slvt
    }
}
if {$slvt < $target} {
    error "only $slvt of [llength $cells] cells could be made SLVT"
}
puts "$slvt of [llength $cells] standard cells are SLVT"
write_db $db_file
