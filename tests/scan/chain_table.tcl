source $::env(FLOW_SETTINGS)
source scripts/scan_chains.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# CHAINS
# One line per chain element: chain, kind and instance name.
set failures 0
set on_chain [dict create]
set channel [open $::env(SCAN_TABLE) w]
foreach chain [scan_chains $block] {
    set index [dict get $chain index]
    if {[dict get $chain status] ne "ok"} {
        puts "FAIL: chain $index [string map {\\ {}} [dict get $chain reason]]"
        incr failures
        continue
    }
    foreach element [dict get $chain elements] {
        lassign $element name master kind
        puts $channel "$index $kind [string map {\\ {}} $name]"
        dict incr on_chain $name
    }
}
close $channel

# A flop left off every chain would never be flushed, so the trace covers every scan flop exactly once.
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
    # Spare flops stand outside the chains; scripts/check_scan.tcl holds their inputs to tie cells.
    if {[scan_element_kind [$inst getMaster]] ne "flop" || [string match spare_* [$inst getName]]} {
        continue
    }
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
        lappend unchained [string map {\\ {}} [$inst getName]]
    }
}
if {[llength $unchained] > 0} {
    puts "FAIL: [llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
    incr failures
}
puts "scan flops in the netlist: $scan_flops"
if {$scan_flops == 0 || $failures > 0} {
    exit 1
}
