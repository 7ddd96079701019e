source flow/session.tcl
open_design $::env(FLOW_BUILD)/2_6_scan.odb
source $::env(FASTROUTE_TCL)

# PORT BUFFERS
buffer_ports

global_connect

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid, mirrored at most, and clear of the other macros.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        error "macro $name is turned ([$inst getOrient])"
    }
    foreach other $placed {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}
if {[llength $placed] != 5} {
    error "expected 5 macros, found [llength $placed]"
}

# SUPPLIES
# Every supply pin must be on a net and each supply net in one piece before placement starts.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating] > 0} {
    error "[llength $floating] supply pins on no net, first [lindex $floating 0]"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        error "supply net $net is not connected"
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# LEGALIZATION
# Cells are legalized here already, so that the checks after this stage see rows, halos and the notch as placement leaves them.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global
