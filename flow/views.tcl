set ::clock_tree_built 1
source flow/session.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FLOW_BUILD)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set views $::env(FLOW_BUILD)/views
file mkdir $views

# ABSTRACT
# The notch's obstructions are dropped first, so that only the block's own shapes mark a layer as occupied.
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set notch [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    odb::dbObstruction_destroy $obstruction
}
if {$notch eq ""} {
    error "no notch obstruction in the database"
}
lassign $notch notch_x notch_y
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
write_abstract_lef -bloat_occupied_layers $views/acacia_mpr.lef

# write_abstract_lef blocks each occupied layer over one rectangle from the origin, which covers the notch. The notch
# belongs to the top and its edges hold the shape input pins, so every such rectangle is cut back to an L.
set handle [open $views/acacia_mpr.lef]
set lines [split [read -nonewline $handle] \n]
close $handle
set obstructed 0
set cut 0
set inside 0
set abstract {}
foreach line $lines {
    if {$line eq "  OBS"} {
        set inside 1
        lappend abstract $line
        # The OVERLAP rectangles give the top the L itself, so that its placer sees the notch as free. Only a
        # technology LEF that defines a layer of TYPE OVERLAP keeps these shapes.
        lappend abstract "    LAYER OVERLAP ;"
        lappend abstract [format "     RECT  0.000 0.000 %.3f %.3f ;" $die_x $notch_y]
        lappend abstract [format "     RECT  0.000 %.3f %.3f %.3f ;" $notch_y $notch_x $die_y]
        continue
    } elseif {$line eq "  END"} {
        set inside 0
    } elseif {$inside && [regexp {^\s*LAYER } $line]} {
        incr obstructed
    }
    if {!$inside || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]
            || $x2 <= $notch_x || $y2 <= $notch_y} {
        lappend abstract $line
        continue
    }
    if {$y1 < $notch_y} {
        lappend abstract [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $notch_y]
    }
    if {$x1 < $notch_x} {
        lappend abstract [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 [expr {max($y1, $notch_y)}] $notch_x $y2]
    }
    incr cut
}
if {$obstructed == 0} {
    error "the abstract has no obstruction"
}
puts "abstract: $obstructed obstructed layers, $cut rectangles cut back at the notch ($notch_x, $notch_y),\
    overlap L of $die_x x $die_y"
set handle [open $views/acacia_mpr.lef w]
puts $handle [join $abstract \n]
close $handle

# NETLIST AND PARASITICS
# The final stage's netlist already leaves out fill and tap cells, and its SPEF is the only extraction.
exec cp $::env(FLOW_BUILD)/6_final.v $views/acacia_mpr.v
exec cp $::env(FLOW_BUILD)/6_final.spef $views/acacia_mpr.spef
