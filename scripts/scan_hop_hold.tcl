# Hold of the scan shift hops on a final layout, in one mode at one corner: for every scan flop's SI and every lockup
# latch's D, the worst hold slack, and the slack that the hop would have without the hold cells on its worst path
# (the slack less their delays along the path; the loads that removing them would change are not modelled). Counts
# the hops under the final stage's 5 ps margin with and without their hold cells.
# Settings: HOP_DB (build/flow/6_final.odb), HOP_SPEF (build/flow/6_final.spef), HOP_MODE (func or shift),
# HOP_CORNER (slow, typical or fast), FLOW_SETTINGS (build/flow/platform.tcl), SPARES_USED (list of the spare cells in
# use, 'instance master' a line, whose flops count as scan flops).
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set db_file   [setting HOP_DB build/flow/6_final.odb]
set spef_file [setting HOP_SPEF build/flow/6_final.spef]
set mode      [setting HOP_MODE func]
set corner    [setting HOP_CORNER fast]
set spares    [setting SPARES_USED ""]
set margin    5.0
set hold_pattern {^hold([0-9]+|_eco_?[0-9]*|_(cts|groute|eco)_[0-9]+|_final_?[0-9]*)$}
foreach path [concat [list $db_file $spef_file [setting FLOW_SETTINGS build/flow/platform.tcl] constraints/$mode.sdc] \
        $spares] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
source [setting FLOW_SETTINGS build/flow/platform.tcl]
source $::env(PLATFORM_TCL)
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
    error "HOP_CORNER is $corner, not one of [dict keys $libraries]"
}
define_corners $corner
foreach lib [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

set spares_used [dict create]
if {$spares ne ""} {
    set channel [open $spares]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(spare_\S+)\s+(\S+)\s*$} $line -> name master]} {
            error "$spares: '$line' is not a spare instance and its master"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "$spares: no instance $name of $master in $db_file"
        }
        dict set spares_used $name 1
    }
    close $channel
}

set hops 0
set under 0
set under_without 0
set hold_cells 0
set with_cells 0
set worst ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && ![dict exists $spares_used [$inst getName]]} {
        continue
    }
    if {[string match SDF* $master]} {
        set pin_name SI
    } elseif {[string match DLL* $master]} {
        set pin_name D
    } else {
        continue
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        continue
    }
    # The delay of each hold cell on the path: arrival at its output less arrival at its input.
    set cells_delay 0.0
    set cells 0
    set previous ""
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![sta::Pin_is_top_level_port $point_pin]} {
            set name [get_full_name [get_cells -of_objects $point_pin]]
            if {[regexp $hold_pattern [lindex [split $name /] end]] && $previous ne ""
                    && [lindex $previous 0] eq $name} {
                set cells_delay [expr {$cells_delay + $arrival - [lindex $previous 1]}]
                incr cells
            }
            set previous [list $name $arrival]
        }
    }
    incr hops
    incr hold_cells $cells
    if {$cells > 0} {
        incr with_cells
    }
    set without [expr {$slack - $cells_delay}]
    if {$slack < $margin} {
        incr under
    }
    if {$without < $margin} {
        incr under_without
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {$hops == 0} {
    error "no scan hop found in $db_file"
}
puts [format "scan hops, %s mode at %s: %d hops, %d with hold cells (%d cells); worst hold slack %.1f ps;\
    under %.0f ps: %d with their cells, %d without them" $mode $corner $hops $with_cells $hold_cells $worst $margin \
    $under $under_without]
