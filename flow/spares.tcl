source flow/session.tcl
open_design $::env(FLOW_BUILD)/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SPARE CELLS
# Groups of spare cells stand on a grid over the L, so that a later change of function can be made in the metal
# layers alone. Each group holds a few gates, a flop of each kind that the design uses, and a tie cell that holds
# every spare input low. The flops' clock pins are tied too, so the tree builder does not see them. The lockup
# latches' kind is left out: a latch elsewhere than at a chain's clock change is not one that the design allows.
set gate_masters {INVx2 NAND2x1 NOR2x1 NAND3x1 AOI22x1 OAI22x1 XOR2x1 BUFx4}
set grid_columns 8
set grid_rows    8
set macro_margin 3.0                                ;# um between a group and an SRAM's outline
lassign $::env(TIELO_CELL_AND_PORT) tie_master_name tie_port
set flavour [lindex [split $tie_master_name _] end]

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# Flops in use: every flop master of the design.
set register_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [regexp {^(SDF|DFF)} [$master getName]]} {
        dict set register_masters [$master getName] 1
    }
}
set register_masters [lsort [dict keys $register_masters]]
if {[llength $register_masters] == 0} {
    error "no flop master in use"
}
set group_masters [concat [lmap name $gate_masters {expr {"${name}_ASAP7_75t_$flavour"}}] $register_masters]
puts "spare group: $tie_master_name and [join $group_masters {, }]"

# PLACES
# A grid over the core; a point in the notch of the L, on an SRAM or within the margin of one is left out.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set margin [expr {round($macro_margin * $units)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
# The placement outline of the L may not reach the notch's edge, so a point also keeps a margin from it.
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $grid_columns)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * ([$core yMax] - [$core yMin]) / $grid_rows)}]
        if {$x > $notch_x - $margin && $y > $notch_y - $margin} {
            continue
        }
        set clear 1
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set clear 0
            }
        }
        if {$clear} {
            lappend points [list $x $y]
        }
    }
}
if {[llength $points] == 0} {
    error "no place for a spare group"
}

# GROUPS
set tie_master [master_of $tie_master_name]
set spares {}
set area 0.0
set group 0
foreach point $points {
    lassign $point x y
    set prefix "spare_${group}"
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    [$tie findITerm $tie_port] connect $tie_net
    set cells [list $tie]
    set index 0
    foreach name $group_masters {
        set master [master_of $name]
        set inst [odb::dbInst_create $block $master "${prefix}_[incr index]"]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }
        lappend cells $inst
    }
    # The cells stand in a row from the grid point; legalization moves them to free sites nearby.
    set offset 0
    foreach inst $cells {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($units * $units)}]
    }
    lappend spares {*}$cells
    incr group
}
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
}
puts [format "spare groups: %d, cells %d, area %.2f um2 (%.2f%% of %.1f um2 of standard cells)" \
    $group [llength $spares] $area [expr {100.0 * $area / $cell_area}] $cell_area]

# LEGALIZATION
# Every other cell may move to make room; the spares are then fixed, so no later stage moves them. Repair leaves them
# alone (FIRM is the database's name for a fixed cell); the registers take that mark after the clock tree, since the tree builder stops on a marked register.
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setDoNotTouch 1
        }
    }
}
check_placement -verbose
foreach inst $spares {
    lassign [$inst getLocation] lx ly
    puts [format "%-16s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($lx) / $units}] [expr {double($ly) / $units}]]
}

save_stage 3_3_spares
