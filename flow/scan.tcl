source flow/session.tcl
open_design $::env(FLOW_BUILD)/2_5_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each DFFHQN or DFFLQN is rebuilt under its own name as the SDFH or SDFL of the same drive and Vt, with its D, CLK
# and QN nets. The masters differ in pin count, so swapMaster refuses them. SE joins scan_en. Until the chains are
# stitched, SI takes the flop's own QN, which gives every QN the load that a chain will add without a tie cell per flop.
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive flavour]} {
        set scan_master [$db findMaster SDF$edge${drive}_$flavour]
        if {$scan_master eq "NULL"} {
            error "no scan flop for $name"
        }
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        [$scan_flop findITerm SI] connect [dict get $nets QN]
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
        lappend left "[$inst getName] ($name)"
    }
}
puts "scan flops: $swapped"
if {[llength $left]} {
    error "registers without a scan twin: [join $left {, }]"
}

global_connect

# TIE CELLS
# Synthesis shares one tie cell per module. Each load gets its own here, placed beside it.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $lib/$cell/$port
}
global_connect

save_stage 2_6_scan
