set ::clock_tree_built 1
source flow/session.tcl
source flow/repair.tcl
open_design $::env(FLOW_BUILD)/4_cts.odb
source flow/scan_timing.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# V1 ENCLOSURE FOR THE ROUTER
# The technology gives V1 no enclosure rule, so pin access lands pdngen's M1 to M2 supply via, whose M1 pad is the
# cut alone, at the end of an 18 nm pin bar (V1.M1.EN.1). The router checks an enclosure rule only for a cut class,
# so both are added to the database here, after the grid is built: with the rule in the technology LEF pdngen
# inserts no M1 to M9 stack at all. Every later stage reads the rule from this database.
set v1_layer [[ord::get_db_tech] findLayer V1]
if {[llength [$v1_layer getTechLayerCutEnclosureRules]] == 0} {
    set v1_class [odb::dbTechLayerCutClassRule_create $v1_layer V1_18]
    $v1_class setWidth [ord::microns_to_dbu 0.018]

    # Type 0 is the plain rule: 2 nm of M1 on two opposite sides of the cut, none needed on the other two.
    set v1_enclosure [odb::dbTechLayerCutEnclosureRule_create $v1_layer]
    $v1_enclosure setType 0
    $v1_enclosure setCutClass $v1_class
    $v1_enclosure setCutClassValid 1
    $v1_enclosure setBelow 1
    $v1_enclosure setFirstOverhang [ord::microns_to_dbu 0.002]
    $v1_enclosure setSecondOverhang 0
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
# Each repair moves cells, so the moved nets are routed again incrementally. Slew and capacitance keep the margin
# of the tree stage, since extraction still loads high-fanout nets harder than global-route parasitics do.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion_design.rpt

estimate_parasitics -global_routing
# Setup keeps the placement stage's 120 ps margin, which holds the stage spread.
repair_timing -setup -setup_margin 120 -repair_tns 100
# Hold inside the block takes the final stage's 5 ps, as at the tree stage (release 1.0: 10 ps); the run record gives
# the measured drift of hold slack from this stage's estimate to extraction. Port paths keep 10 ps.
repair_hold 5 10 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion_timing.rpt
global_connect

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this finds nothing today. It stays for a kit that does.
repair_antennas -iterations 5
check_antennas -report_file $::env(FLOW_REPORTS)/groute_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# The new hold cells take their stage's name only now: the incremental global route finds its new instances by
# their names.
name_hold_cells groute
save_stage 5_1_groute
