# Mean clock latency of the registers and of the port registers of clk and pclk on a database of the tree stage or
# later, on placement parasitics, as the tree stage measures it: TREE_DB names the database (build/flow/4_cts.odb).
# The tree stage's latency targets were read so from release 1.0's tree stage.
set ::clock_tree_built 1
source flow/session.tcl
set db_file [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : "$::env(FLOW_BUILD)/4_cts.odb"}]
if {![file readable $db_file]} {
    error "cannot read $db_file"
}
open_design $db_file
source flow/scan_timing.tcl
source flow/latency.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach clock {clk pclk} {
    set all [clock_register_pins $clock]
    set ports [port_register_pins $clock]
    puts [format "%s mean latency at SS, placement parasitics: registers %.1f ps (%d), port registers %.1f ps (%d)" \
        $clock [mean_arrival $all] [llength $all] [mean_arrival $ports] [llength $ports]]
}
