source flow/session.tcl
open_design $::env(FLOW_BUILD)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set corner_x [expr {[$die xMax] / (2.0 * $dbu)}]
set corner_y [expr {[$die yMax] / (2.0 * $dbu)}]

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc expect_macros {insts count part} {
    if {[llength $insts] != $count} {
        error "expected $count macros in $part, found [llength $insts]"
    }
    foreach inst $insts {
        if {[string first $part [$inst getName]] < 0} {
            error "[$inst getName] is not in $part"
        }
    }
}

# TEMPLATE STORE
# Both SRAMs stand on the west edge, mirrored so that their pins face the lanes, the upper one from the notch height
# up. The lowest read-data pin lies 48 nm above its SRAM's lower edge, so the two SRAMs can't abut: the lower one
# stands four rows down.
set template_gap 1.08
set templates [macros_of fakeram_256x128]
expect_macros $templates 2 u_template_store
lassign [macro_size [lindex $templates 0]] template_width template_height
place_macro -macro_name [[lindex $templates 0] getName] -orientation MY \
    -location [list $core_x0 [expr {$corner_y - $template_gap - $template_height}]]
place_macro -macro_name [[lindex $templates 1] getName] -orientation MY \
    -location [list $core_x0 $corner_y]

# INPUT QUEUE
# Both SRAMs sit below the inner corner with pins facing west. The setback keeps a channel under the notch edge for the
# shape registers, and the gap between them carries the pins of the east SRAM.
set queue_setback 12.0
set queue_gap 14.0
set queues [macros_of fakeram_256x64]
expect_macros $queues 2 u_input_queue
# The even-tap SRAM takes tdata[23:0] from the vertical notch edge, so it stands west of the corner.
set queues [lsort -command {apply {{a b} {expr {[string match *even* [$b getName]] - [string match *even* [$a getName]]}}}} $queues]
if {![string match *even* [[lindex $queues 0] getName]] || ![string match *odd* [[lindex $queues 1] getName]]} {
    error "input-queue SRAMs are not named even and odd: [lmap inst $queues {$inst getName}]"
}
lassign [macro_size [lindex $queues 0]] queue_width queue_height
set queue_y [expr {$corner_y - $queue_setback - $queue_height}]
place_macro -macro_name [[lindex $queues 0] getName] -orientation R0 \
    -location [list [expr {$corner_x - $queue_gap / 2 - $queue_width}] $queue_y]
place_macro -macro_name [[lindex $queues 1] getName] -orientation R0 \
    -location [list [expr {$corner_x + $queue_gap / 2}] $queue_y]

# RESULT BUFFER
set results [macros_of fakeram7_128x64]
expect_macros $results 1 u_sequencer
lassign [macro_size [lindex $results 0]] result_width result_height
place_macro -macro_name [[lindex $results 0] getName] -orientation R0 \
    -location [list [expr {1.5 * $corner_x - $result_width / 2}] $core_y0]

# HALOS
set halo [expr {round(2.0 * $dbu)}]
set macros [concat $templates $queues $results]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# NARROW CHANNELS
# The placer fills channels between macros and edges with logic that their mouths can't route, so any gap narrower
# than 10 um gets a soft blockage. The core edges and the notch count as obstacles. A gap under one row height is
# left alone, since no cell fits in it.
proc channel_between {a b limit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set least [expr {round(0.27 * $dbu)}]
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$y1 > $y0 && $bx0 - $ax1 >= $least && $bx0 - $ax1 < $limit} { return [list $ax1 $y0 $bx0 $y1] }
    if {$y1 > $y0 && $ax0 - $bx1 >= $least && $ax0 - $bx1 < $limit} { return [list $bx1 $y0 $ax0 $y1] }
    if {$x1 > $x0 && $by0 - $ay1 >= $least && $by0 - $ay1 < $limit} { return [list $x0 $ay1 $x1 $by0] }
    if {$x1 > $x0 && $ay0 - $by1 >= $least && $ay0 - $by1 < $limit} { return [list $x0 $by1 $x1 $ay0] }
    return {}
}

set notch_x0 [expr {[$die xMax] / 2 - ([$core xMin] - [$die xMin])}]
set notch_y0 [expr {[$die yMax] / 2 - ([$core yMin] - [$die yMin])}]
set edges [list \
    [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
    [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
    [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
    [list $notch_x0 $notch_y0 [$die xMax] [$die yMax]]]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set min_channel [expr {round(10.0 * $dbu)}]
set channels {}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    foreach other [concat [lrange $boxes [expr {$i + 1}] end] $edges] {
        set gap [channel_between [lindex $boxes $i] $other $min_channel]
        if {[llength $gap]} {
            lappend channels $gap
        }
    }
}
foreach gap $channels {
    set blockage [odb::dbBlockage_create $block {*}$gap]
    $blockage setSoft
    puts "soft blockage [lmap value $gap {expr {$value / double($dbu)}}]"
}

save_stage 2_2_macros
