set ::clock_tree_built 1
source flow/session.tcl
set start $::env(ECO_START)
open_design $start
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# NEW PATHS BEFORE THE CHANGE
set watched_pins {
    {u_input_queue/s_axis_tready$_SDFF_PN0_/D}
    {u_apb_regs/core_rdata[1]$_DFFE_PP_/D}
    {u_apb_regs/core_rdata[2]$_DFFE_PP_/D}
    {u_apb_regs/core_rdata[8]$_DFFE_PP_/SI}
    {u_template_store/rotate_q[2]$_DFF_P_/SI}
}

proc report_watched {pins title} {
    puts "\n$title"
    foreach corner $::env(CORNERS) {
        foreach pin $pins {
            foreach delay {max min} {
                set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner]
                if {[llength $paths] == 0} {
                    error "no $delay path to $pin at $corner"
                }
                puts [format "  %-6s %-4s %-48s %9.1f ps" $corner $delay $pin \
                    [sta::time_sta_ui [[lindex $paths 0] slack]]]
            }
        }
    }
}

foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $start].spef
}
report_watched $watched_pins "SLACK ON RELEASE 1.1"

# STARTING STATE
# Every cell keeps its master, place and orientation; this is checked again before the database is written.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# The incremental global route starts before the netlist changes, so that it sees the new nets and connections.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# SPARE CELLS IN USE
# Each group holds INVx2 (1), NAND2x1 (2), NOR2x1 (3), NAND3x1 (4), AOI22x1 (5), OAI22x1 (6), XOR2x1 (7), BUFx4 (8)
# and an SDFHx1 (9), all inputs on the group's tie net spare_G_low.
set touched [dict create]
set used {}

# The spare cells and their tie nets are marked do-not-touch so that repair leaves them alone. The mark is lifted
# for the cells in use and their nets while they are rewired, and set again on the cells.
proc use_spare {name} {
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::touched [$net getName] 1
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
    lappend ::used $name
    return $inst
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "net $name exists"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::touched $name 1
    return $net
}

# Connects INST/PIN to the net NAME, which must exist unless it is new, and marks the net for routing.
proc wire_pin {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        if {[$old isDoNotTouch]} {
            error "$inst_name/$pin is on the do-not-touch net [$old getName]"
        }
        $iterm disconnect
    }
    set net [find_net $net_name]
    if {[$net isDoNotTouch]} {
        error "net $net_name is do-not-touch"
    }
    $iterm connect $net
    dict set ::touched $net_name 1
}

foreach name {
    spare_6_1 spare_6_2 spare_6_3 spare_6_4 spare_6_6 spare_6_8 spare_6_9
    spare_0_1 spare_0_3 spare_0_5
    spare_1_3
    spare_13_1 spare_13_3 spare_13_5
    spare_19_1 spare_19_3 spare_19_5 spare_19_7 spare_19_8 spare_19_9
} {
    use_spare $name
}
foreach name {
    eco_ctrl_write eco_pause_select eco_pause_next_n eco_pause_next eco_pause_n eco_pause eco_pause_next_n_far
    eco_ctrl_read eco_rdata1_n eco_rdata1 eco_status_read eco_paused eco_rdata2_n eco_rdata2
    eco_ready_base_n eco_pause_hold eco_ready_next eco_ready_copy_n eco_ready_copy_late_n eco_packet_open_far
} {
    new_net $name
}

# PAUSE REGISTER
# spare_6 stands between the command registers and the read-data registers. PAUSE takes CTRL write data bit 1 when
# a CTRL write executes (u_apb_regs/_06801_ is its complement, the one that the ENABLE register reads) and is
# cleared with the core reset (net3787, the reset branch of the APB registers).
wire_pin spare_6_1 A  u_apb_regs/_06801_
wire_pin spare_6_1 Y  eco_ctrl_write
wire_pin spare_6_6 A1 eco_ctrl_write
wire_pin spare_6_6 A2 eco_pause_n
wire_pin spare_6_6 B1 u_apb_regs/_06801_
wire_pin spare_6_6 B2 u_apb_regs/_02099_
wire_pin spare_6_6 Y  eco_pause_select
wire_pin spare_6_2 A  eco_pause_select
wire_pin spare_6_2 B  net3787
wire_pin spare_6_2 Y  eco_pause_next_n
wire_pin spare_6_3 A  eco_pause_next_n
wire_pin spare_6_3 B  eco_pause_next_n
wire_pin spare_6_3 Y  eco_pause_next
wire_pin spare_6_9 D  eco_pause_next
wire_pin spare_6_9 QN eco_pause_n
wire_pin spare_6_4 A  eco_pause_n
wire_pin spare_6_4 B  eco_pause_n
wire_pin spare_6_4 C  eco_pause_n
wire_pin spare_6_4 Y  eco_pause
wire_pin spare_6_8 A  eco_pause_next_n
wire_pin spare_6_8 Y  eco_pause_next_n_far

# The register joins the clk leaf of the read-data registers beside it, and the scan chain between two of them.
wire_pin spare_6_9 CLK clknet_leaf_116_clk_regs
wire_pin spare_6_9 SE  net4812
wire_pin spare_6_9 SI  u_apb_regs/_00031_
wire_pin {u_apb_regs/core_rdata\[8\]$_DFFE_PP_} SI eco_pause_n

# CTRL READ
# Read data bit 1 gains PAUSE on a CTRL read: the register's next state becomes the old one or exec, CTRL selected
# and PAUSE (exec low keeps the register, so the old term carries it).
wire_pin spare_0_3 A  net4788
wire_pin spare_0_3 B  u_apb_regs/_02273_
wire_pin spare_0_3 Y  eco_ctrl_read
wire_pin spare_0_5 A1 eco_ctrl_read
wire_pin spare_0_5 A2 eco_pause
wire_pin spare_0_5 B1 u_apb_regs/_02462_
wire_pin spare_0_5 B2 u_apb_regs/_02462_
wire_pin spare_0_5 Y  eco_rdata1_n
wire_pin spare_0_1 A  eco_rdata1_n
wire_pin spare_0_1 Y  eco_rdata1
wire_pin {u_apb_regs/core_rdata\[1\]$_DFFE_PP_} D eco_rdata1

# STATUS READ
# Read data bit 2 gains PAUSED: PAUSE set and no packet open as of the next cycle (u_input_queue/_0825_).
wire_pin spare_1_3 A  net4788
wire_pin spare_1_3 B  u_apb_regs/_02277_
wire_pin spare_1_3 Y  eco_status_read
wire_pin spare_13_3 A eco_pause_n
wire_pin spare_13_3 B eco_packet_open_far
wire_pin spare_13_3 Y eco_paused
wire_pin spare_13_5 A1 eco_status_read
wire_pin spare_13_5 A2 eco_paused
wire_pin spare_13_5 B1 u_apb_regs/_02461_
wire_pin spare_13_5 B2 u_apb_regs/_02461_
wire_pin spare_13_5 Y  eco_rdata2_n
wire_pin spare_13_1 A  eco_rdata2_n
wire_pin spare_13_1 Y  eco_rdata2
wire_pin {u_apb_regs/core_rdata\[2\]$_DFFE_PP_} D eco_rdata2

# TREADY
# spare_19 stands beside the tready register. Its flop is a copy of that register, since a load on the tready
# register's own output moves the port's clock-to-output time (3.5 fF there adds 24 ps at SS). The next state is
# release 1.1's (u_input_queue/_0490_) unless PAUSE's next state is set and either the copy is high or no packet is
# open.
wire_pin spare_19_1 A  u_input_queue/_0490_
wire_pin spare_19_1 Y  eco_ready_base_n
wire_pin spare_19_5 A1 eco_ready_copy_late_n
wire_pin spare_19_5 A2 u_input_queue/_0825_
wire_pin spare_19_5 B1 eco_pause_next_n_far
wire_pin spare_19_5 B2 eco_pause_next_n_far
wire_pin spare_19_5 Y  eco_pause_hold
wire_pin spare_19_3 A  eco_ready_base_n
wire_pin spare_19_3 B  eco_pause_hold
wire_pin spare_19_3 Y  eco_ready_next
wire_pin {u_input_queue/s_axis_tready$_SDFF_PN0_} D eco_ready_next
wire_pin spare_19_9 D  eco_ready_next
wire_pin spare_19_9 QN eco_ready_copy_n
# The copy's leaf is about 48 ps earlier at FF than the tready register's tap, which left 3 ps of hold on the copy's
# path to the register, so the path takes the group's XOR2 (other input on the tie net) as a delay.
wire_pin spare_19_7 A  eco_ready_copy_n
wire_pin spare_19_7 B  spare_19_low
wire_pin spare_19_7 Y  eco_ready_copy_late_n
wire_pin spare_19_8 A  u_input_queue/_0825_
wire_pin spare_19_8 Y  eco_packet_open_far

# The copy joins the clk leaf of the queue's slot registers beside it, which holds no port register, and the scan
# chain between the two rotate registers of that leaf.
wire_pin spare_19_9 CLK clknet_leaf_7_clk_regs
wire_pin spare_19_9 SE  net4920
wire_pin spare_19_9 SI  u_template_store/_00680_
wire_pin {u_template_store/rotate_q\[2\]$_DFF_P_} SI eco_ready_copy_n

# Every input of a used cell must now be driven by a signal net, but for the delay's tied input
foreach name $used {
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {"$name/[[$iterm getMTerm] getName]" eq "spare_19_7/B"} {
            continue
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [string match spare_*_low [$net getName]])} {
            error "$name/[[$iterm getMTerm] getName] is left on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
}

foreach name $used {
    set inst [find_inst $name]
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
    regexp {^(spare_[0-9]+)_} $name -> group
    [find_net ${group}_low] setDoNotTouch 1
}

set list_file [open $::env(FLOW_BUILD)/spares_used.txt w]
puts $list_file "# spare cells that the release 1.2 change uses"
foreach name $used {
    puts $list_file "$name [[[find_inst $name] getMaster] getName]"
}
close $list_file
puts "spare cells used: [llength $used]"

# NETLIST CHANGE
set change [open $reports/eco_netlist.rpt w]
foreach name $used {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $change [format "%-12s %-22s %7.2f %7.2f  %s" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [join $pins " "]]
}
close $change

# V1 ENCLOSURE FOR THE ROUTER
# As in the global-route stage: the router needs the rule to reach M1 pins beside the supply vias, and the final
# database goes out without it.
set v1_layer [[ord::get_db_tech] findLayer V1]
set v1_class [odb::dbTechLayerCutClassRule_create $v1_layer V1_18]
$v1_class setWidth [ord::microns_to_dbu 0.018]
set v1_enclosure [odb::dbTechLayerCutEnclosureRule_create $v1_layer]
$v1_enclosure setType 0
$v1_enclosure setCutClass $v1_class
$v1_enclosure setCutClassValid 1
$v1_enclosure setBelow 1
$v1_enclosure setFirstOverhang [ord::microns_to_dbu 0.002]
$v1_enclosure setSecondOverhang 0

# INCREMENTAL ROUTE
# Only the nets whose pins changed lose their wires; every other wire of release 1.1 stays as it is.
foreach net_name [lsort [dict keys $touched]] {
    set net [find_net $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets changed by the ECO: [dict size $touched]"
set nets_file [open $reports/eco_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
global_route -end_incremental -congestion_report_file $reports/pause_congestion.rpt

set route_start [clock seconds]
detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $reports/pause_drc.rpt \
    -output_maze $::env(FLOW_BUILD)/logs/pause_maze.log
puts [format "ECO detailed route: %d s" [expr {[clock seconds] - $route_start}]]
set markers [detailed_route_num_drvs]
puts "router markers: $markers"
if {$markers > 0} {
    error "ECO detailed route left $markers markers, see $reports/pause_drc.rpt"
}
check_antennas -report_file $reports/pause_antennas.rpt

# The router counts no marker on a net that it left unrouted
foreach net_name [lsort [dict keys $touched]] {
    set net [find_net $net_name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "net $net_name has no wire after the route"
    }
}

foreach rule [$v1_layer getTechLayerCutEnclosureRules] {
    odb::dbTechLayerCutEnclosureRule_destroy $rule
}
odb::dbTechLayerCutClassRule_destroy $v1_class

# BASE LAYERS UNCHANGED
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells_before $name]} {
        puts "added: $name"
        incr moved
    } elseif {[dict get $cells_before $name] ne $now} {
        puts "changed: $name [dict get $cells_before $name] -> $now"
        incr moved
    }
    dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
    puts "removed: $name"
    incr moved
}
if {$moved > 0} {
    error "$moved cells added, removed or changed"
}

# DATABASE, DEF, NETLIST
save_stage 6_final
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(FLOW_BUILD)/6_final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0 && ![[[ord::get_db] findMaster $master] isBlock]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $::env(FLOW_BUILD)/6_final.v

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FLOW_BUILD)/6_final.spef
}
report_watched [concat $watched_pins {spare_6_9/D spare_19_9/D}] "SLACK AFTER THE CHANGE"
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_pins spare_19_3/Y] -format full_clock_expanded
report_checks -path_delay min -through [get_pins spare_19_3/Y] -format full_clock_expanded
