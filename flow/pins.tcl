source flow/session.tcl
open_design $::env(FLOW_BUILD)/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set corner_x [expr {$die_width / 2}]
set corner_y [expr {$die_height / 2}]

# Port names for scalars and for buses in bit order, or for bits from lsb to msb of one bus.
proc ports {args} {
    set names {}
    foreach item $args {
        lassign $item base lsb msb
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list -1 $name]
            } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> bit]} {
                if {$lsb eq "" || ($bit >= $lsb && $bit <= $msb)} {
                    lappend bits [list $bit $name]
                }
            }
        }
        if {![llength $bits]} {
            error "no port named $base"
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Spreads pins evenly between two points of an edge, each on a track of its layer. A pin reaches pin_depth from the
# edge into the block, whose side of the edge follows from the edge's name.
proc spread_pins {names edge position from to} {
    set pin_depth 0.192
    set track_pitch 0.048
    set track_offset 0.012
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$track_offset + $track_pitch * round(($along - $track_offset) / $track_pitch)}]
        set inward [expr {$edge in {bottom west} ? $position + $pin_depth / 2 : $position - $pin_depth / 2}]
        if {$edge in {bottom notch_horizontal}} {
            place_pin -pin_name $name -layer M5 -location [list $along $inward] -pin_size [list 0.024 $pin_depth]
        } else {
            place_pin -pin_name $name -layer M4 -location [list $inward $along] -pin_size [list $pin_depth 0.024]
        }
        incr index
    }
}

# SHAPE INPUT
# Each half of tdata enters on the notch edge nearest the input-queue SRAM that stores it. The control bits take
# the inner corner.
spread_pins [ports s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser] notch_horizontal $corner_y \
    [expr {$corner_x + 0.5}] [expr {$corner_x + 6.5}]
spread_pins [ports {s_axis_tdata 24 47}] notch_horizontal $corner_y [expr {$corner_x + 7.0}] [expr {$corner_x + 31.0}]
spread_pins [ports {s_axis_tdata 0 23}] notch_vertical $corner_x [expr {$corner_y + 1.0}] [expr {$corner_y + 25.0}]

# BOTTOM EDGE
# APB lies west of the clocks and resets, the result port east of them, under the result buffer.
set template_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set bottom_start [expr {[[$block getCoreArea] xMin] / double($dbu) + $template_width + 4.0}]
spread_pins [ports apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr] \
    bottom 0.0 $bottom_start [expr {$corner_x - 4.0}]
spread_pins [ports pclk presetn rst_n clk] bottom 0.0 [expr {$corner_x - 3.0}] [expr {$corner_x + 3.0}]
spread_pins [ports m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata] bottom 0.0 \
    [expr {$corner_x + 4.0}] [expr {$die_width - 4.0}]

# TEST PORTS
spread_pins [ports scan_en test_mode scan_in scan_out] west 0.0 4.0 [expr {$die_height - 4.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

save_stage 2_3_pins
