# The tree stage's repair runs in a session of its own on the saved tree: run in the tree's session, repair_design
# stopped with a segmentation fault (RepairDesign::repairDriver, dbModITerm::getParent) after some trees.
set ::clock_tree_built 1
source flow/session.tcl
source flow/repair.tcl
open_design $::env(FLOW_BUILD)/4_1_tree.odb
source flow/scan_timing.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# Clock wires as the tree was built, on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SPARE REGISTERS
# The tree builder stops on a register marked do-not-touch, so the spare registers take the mark only now.
set spare_registers 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spare_registers
    }
}
puts "spare registers marked: $spare_registers"

# REPAIR
# Slew and capacitance carry a 20% margin, the rise of the worst high-fanout net's slew from global-route
# parasitics to extraction in the last routed run.
repair_design -slew_margin 20 -cap_margin 20
# Setup keeps the placement stage's 120 ps margin, which holds the stage spread.
repair_timing -setup -setup_margin 120 -repair_tns 100

# Hold inside the block takes the margin of the final stage (5 ps) and not release 1.0's 10 ps, since a cell placed
# here is never taken out and the margins of each later stage, on better parasitics, stand behind it (the run record
# gives the measured drift of hold slack from this stage's estimate to extraction). Port paths keep release 1.0's
# 10 ps at every stage: the hold stage skips the ports, and with 5 ps here and at global route the ECO's port pass
# found 534 port endpoints under 10 ps on extracted parasitics (559 buffers), against release 1.0's 434 port
# buffers in all.
repair_hold 5 10 -max_buffer_percent 30
name_hold_cells cts
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

save_stage 4_cts
