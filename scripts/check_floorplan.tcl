# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file          [setting FLOORPLAN_DB build/flow/3_place.odb]
set settings_file    [setting FLOW_SETTINGS build/flow/platform.tcl]
set pdn_script       [setting PDN_SCRIPT flow/pdn.tcl]
set util_limit       [setting UTIL_LIMIT ""]          ;# percent, empty before the outline is frozen
set scan_exempt      [setting SCAN_EXEMPT ""]         ;# instance patterns of flops that stay without scan
set spares_file      [setting SPARES_USED ""]         ;# spare cells that a change of function uses, 'instance master'
set edge_um          [setting EDGE_DISTANCE 10.0]     ;# macro to the edge it sits on
set corner_um        [setting CORNER_DISTANCE 30.0]   ;# queue SRAMs and s_axis control pins to the inner corner
set halo_um          2.0
set pin_tolerance_um 0.5
set top_signal       M7
set supply_layers    {M8 M9}
set rail_layers      {M1}
set supply_pin       M9
set chain_count      16
set groups           [setting FLOORPLAN_CHECKS {outline utilization macros pins supply settings scan routing}]
set must_be_routed   [setting FLOORPLAN_ROUTED 0]

set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

proc note {message} {
    puts "INFO: $message"
}

# GEOMETRY
proc rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0
    }
    return [expr {wide($dx) * $dy}]
}

proc contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

proc bloat {box amount} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]
}

proc clip {box limit} {
    lassign $box x0 y0 x1 y1
    lassign $limit lx0 ly0 lx1 ly1
    list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]
}

proc empty {box} {
    lassign $box x0 y0 x1 y1
    expr {$x1 <= $x0 || $y1 <= $y0}
}

proc name_of {object} {
    string map {\\ {}} [$object getName]
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc polygon_points {polygon} {
    set points {}
    set vector [$polygon getPoints]
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        set xy [list [$point getX] [$point getY]]
        if {$xy ni $points} {
            lappend points $xy
        }
    }

    # Collinear points
    set corners {}
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points [expr {($i + $count - 1) % $count}]] xa ya
        lassign [lindex $points $i] x y
        lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
        if {($xa == $x && $x == $xb) || ($ya == $y && $y == $yb)} continue
        lappend corners [list $x $y]
    }
    return $corners
}

proc polygon_area {points} {
    set sum 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] xa ya
        lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
        set sum [expr {$sum + wide($xa) * $yb - wide($xb) * $ya}]
    }
    expr {abs($sum) / 2}
}

proc hard_blockages {} {
    set boxes {}
    foreach blockage [$::block getBlockages] {
        if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
            lappend boxes [rect [$blockage getBBox]]
        }
    }
    return $boxes
}

proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "no routing layer $name in the technology"
    }
    $layer getRoutingLevel
}

# OUTLINE
# The notch is the bounding box less the die polygon or, on a rectangular die, the routing blockage at its top-right corner.
proc check_outline {} {
    global block bbox notch inner core_area

    set bbox [rect [$block getDieArea]]
    lassign $bbox x0 y0 x1 y1
    set points [polygon_points [$block getDieAreaPolygon]]
    if {[llength $points] > 4} {
        set corners [lmap xy $points {
            lassign $xy x y
            if {$x in [list $x0 $x1] || $y in [list $y0 $y1]} continue
            set xy
        }]
        if {[llength $corners] != 1} {
            fail "die polygon is not an L: [llength $points] vertices"
            return
        }
        lassign [lindex $corners 0] xi yi
        set expected [list [list $x0 $y0] [list $x1 $y0] [list $x1 $yi] [list $xi $yi] [list $xi $y1] [list $x0 $y1]]
        if {[lsort $points] ne [lsort $expected]} {
            fail "die polygon is an L missing a corner other than the top-right"
            return
        }
        set notch [list $xi $yi $x1 $y1]
        note "die is an L polygon"
    } else {
        set notch {}
        set corner [list [expr {$x1 - 1}] [expr {$y1 - 1}] $x1 $y1]
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $::env(MAX_ROUTING_LAYER)
                    && [contains [rect $box] $corner]} {
                set notch [clip [rect $box] $bbox]
                break
            }
        }
        if {$notch eq {}} {
            fail "rectangular die without a routing blockage at its top-right corner on $::env(MAX_ROUTING_LAYER), so no notch"
            return
        }
        note "die is a rectangle with the notch blocked"
    }
    lassign $notch xi yi
    set inner [list $xi $yi]

    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set notch_width [expr {$x1 - $xi}]
    set notch_height [expr {$y1 - $yi}]
    note "bounding box [um $width] x [um $height] um, notch [um $notch_width] x [um $notch_height] um, inner corner ([um $xi], [um $yi])"
    foreach {side part whole} [list width $notch_width $width height $notch_height $height] {
        set share [expr {double($part) / $whole}]
        if {abs($share - 0.5) > 0.02} {
            fail "notch $side is [format %.1f [expr {100 * $share}]]% of the bounding box $side, expected 50 +- 2%"
        }
    }

    # Blockages over the notch
    # The placement blockage also covers the core's margin along the notch edges, so it bounds the L core.
    set blocked 0
    set core_notch $notch
    foreach box [hard_blockages] {
        if {[contains $box $notch]} {
            set blocked 1
            set core_notch $box
        }
    }
    if {!$blocked} {
        fail "no hard placement blockage covers the notch"
    }

    set min_level [layer_level $::env(MIN_ROUTING_LAYER)]
    set max_level [layer_level $::env(MAX_ROUTING_LAYER)]
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$obstruction getInstance] ne "NULL" || [$box getTechLayer] eq "NULL"} continue
        if {[contains [rect $box] $notch]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    foreach layer [$::tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$level >= $min_level && $level <= $max_level && [$layer getName] ni $covered} {
            fail "no routing blockage covers the notch on [$layer getName]"
        }
    }

    # Nothing placed in the notch
    foreach row [$block getRows] {
        if {[overlap_area [rect [$row getBBox]] $notch] > 0} {
            fail "row [$row getName] reaches into the notch"
        }
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        if {[overlap_area [rect [$inst getBBox]] $notch] > 0} {
            lappend intruders [name_of $inst]
        }
    }
    if {[llength $intruders] > 0} {
        fail "[llength $intruders] instances in the notch, first [lindex $intruders 0]"
    }

    # L core
    # A core polygon may repeat collinear points, and on a rectangular die it still spans the notch.
    set core [rect [$block getCoreArea]]
    lassign $core cx0 cy0 cx1 cy1
    set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
    if {$core_area == wide($cx1 - $cx0) * ($cy1 - $cy0)} {
        set core_area [expr {$core_area - [overlap_area $core $core_notch]}]
    }
}

# UTILIZATION
# Fill and decap are CORE SPACER in the kit, so they drop out by class. Taps and scan flops count.
proc check_utilization {} {
    global block core_area util_limit dbu
    if {![info exists core_area]} {
        fail "utilization needs the L outline"
        return
    }

    set cell_area 0
    set macro_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {wide([$master getWidth]) * [$master getHeight]}]
        switch -glob -- [$master getType] {
            BLOCK*      { incr macro_area $area }
            CORE_SPACER { }
            default     { incr cell_area $area }
        }
    }
    set square [expr {double($dbu) * $dbu}]
    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set figures "cells [format %.1f [expr {$cell_area / $square}]] um2, macros [format %.1f [expr {$macro_area / $square}]] um2, L core [format %.1f [expr {$core_area / $square}]] um2"
    puts "FIGURE utilization_pct [format %.2f $percent]"
    if {$util_limit eq ""} {
        note "utilization [format %.2f $percent]% ($figures), no limit before the outline is frozen"
    } elseif {$percent > $util_limit} {
        fail "utilization [format %.2f $percent]% above $util_limit% ($figures)"
    } else {
        note "utilization [format %.2f $percent]% within $util_limit% ($figures)"
    }
}

# MACROS
proc macros_of {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}

proc check_orientation {inst allowed} {
    set orient [$inst getOrient]
    if {$orient ni $allowed} {
        fail "[name_of $inst] ([[$inst getMaster] getName]) is $orient, expected [join $allowed { or }]"
    }
}

proc in_south_arm {inst} {
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
    expr {$y1 <= [lindex $::inner 1]}
}

proc corner_distance {box} {
    lassign $box x0 y0 x1 y1
    lassign $::inner xi yi
    set dx [expr {max(0, max($x0 - $xi, $xi - $x1))}]
    set dy [expr {max(0, max($y0 - $yi, $yi - $y1))}]
    expr {hypot($dx, $dy)}
}

# A side of the halo holds when the instance halo spans it, a hard blockage covers it, or no row reaches into it.
proc check_halo {inst} {
    global block halo_um dbu
    set box [rect [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set width [expr {round($halo_um * $dbu)}]
    set core [rect [$block getCoreArea]]

    set halo [$inst getTransformedHalo]
    if {$halo ne "NULL"} {
        set halo_box [rect $halo]
    } else {
        set halo_box $box
    }

    set sides [dict create \
        west  [list [expr {$x0 - $width}] $y0 $x0 $y1] \
        east  [list $x1 $y0 [expr {$x1 + $width}] $y1] \
        south [list $x0 [expr {$y0 - $width}] $x1 $y0] \
        north [list $x0 $y1 $x1 [expr {$y1 + $width}]]]
    dict for {side strip} $sides {
        set strip [clip $strip $core]
        if {[empty $strip] || [contains $halo_box $strip]} continue
        set held 0
        foreach blockage [hard_blockages] {
            if {[contains $blockage $strip]} {
                set held 1
            }
        }
        if {!$held} {
            set held 1
            foreach row [$block getRows] {
                if {[overlap_area [rect [$row getBBox]] $strip] > 0} {
                    set held 0
                    break
                }
            }
        }
        if {!$held} {
            fail "[name_of $inst] has no $halo_um um keep-out on its $side side"
        }
    }

    set ring [bloat $box $width]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] isBlock]} continue
        if {[overlap_area [rect [$other getBBox]] $ring] > 0} {
            fail "[name_of $other] is placed within $halo_um um of [name_of $inst]"
            break
        }
    }
}

proc check_macros {} {
    global block edge_um corner_um dbu inner
    if {![info exists inner]} {
        fail "macro positions need the L outline"
        return
    }
    set core [rect [$block getCoreArea]]
    lassign $core cx0 cy0
    set edge [expr {$edge_um * $dbu}]

    # Template store
    set templates [macros_of fakeram_256x128]
    if {[llength $templates] != 2} {
        fail "[llength $templates] fakeram_256x128 instead of 2"
    } else {
        foreach inst $templates {
            check_orientation $inst {MY R180}
            if {[lindex [rect [$inst getBBox]] 0] - $cx0 > $edge} {
                fail "[name_of $inst] is not on the west edge"
            }
        }
        lassign [rect [[lindex $templates 0] getBBox]] ax0 ay0 ax1 ay1
        lassign [rect [[lindex $templates 1] getBBox]] bx0 by0 bx1 by1
        if {min($ax1, $bx1) <= max($ax0, $bx0) || min($ay1, $by1) > max($ay0, $by0)} {
            fail "the two fakeram_256x128 are not stacked one above the other"
        }
    }

    # Input queue
    set queues [macros_of fakeram_256x64]
    if {[llength $queues] != 2} {
        fail "[llength $queues] fakeram_256x64 instead of 2"
    }
    foreach inst $queues {
        check_orientation $inst {R0}
        set distance [expr {[corner_distance [rect [$inst getBBox]]] / $dbu}]
        if {![in_south_arm $inst] || $distance > $corner_um} {
            fail "[name_of $inst] is not in the south arm within $corner_um um of the inner corner ([format %.1f $distance] um)"
        }
    }

    # Result buffer
    set results [macros_of fakeram7_128x64]
    if {[llength $results] != 1} {
        fail "[llength $results] fakeram7_128x64 instead of 1"
    }
    foreach inst $results {
        if {![in_south_arm $inst] || [lindex [rect [$inst getBBox]] 1] - $cy0 > $edge} {
            fail "[name_of $inst] is not at the bottom edge of the south arm"
        }
    }

    # Halos
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [[$inst getMaster] getName]
        if {$name ni {fakeram_256x128 fakeram_256x64 fakeram7_128x64}} {
            fail "[name_of $inst] is an unplanned macro ($name)"
        }
        check_halo $inst
    }
}

# PIN SIDES
proc expected_side {name} {
    if {[regexp {^s_axis_tdata\[([0-9]+)\]$} $name -> bit]} {
        return [expr {$bit < 24 ? "notch_vertical" : "notch_horizontal"}]
    }
    switch -glob -- $name {
        s_axis_*   { return inner_corner }
        m_axis_*   -
        apb_*      -
        clk        -
        pclk       -
        rst_n      -
        presetn    { return bottom }
        scan_*     -
        test_mode  { return west }
    }
    return ""
}

proc touched_edges {box} {
    global bbox inner pin_tolerance_um dbu
    lassign $bbox x0 y0 x1 y1
    lassign $inner xi yi
    lassign $box bx0 by0 bx1 by1
    set tolerance [expr {$pin_tolerance_um * $dbu}]
    set edges {}
    foreach {name direction at low high} [list \
            west             vertical   $x0 $y0 $y1 \
            bottom           horizontal $y0 $x0 $x1 \
            notch_vertical   vertical   $xi $yi $y1 \
            notch_horizontal horizontal $yi $xi $x1] {
        if {$direction eq "vertical"} {
            set across [list $bx0 $bx1]
            set along [list $by0 $by1]
        } else {
            set across [list $by0 $by1]
            set along [list $bx0 $bx1]
        }
        lassign $across a0 a1
        lassign $along l0 l1
        if {$a0 - $tolerance <= $at && $at <= $a1 + $tolerance && $l0 >= $low - $tolerance && $l1 <= $high + $tolerance} {
            lappend edges $name
        }
    }
    return $edges
}

proc check_pins {} {
    global block inner corner_um dbu
    if {![info exists inner]} {
        fail "pin sides need the L outline"
        return
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [name_of $bterm]
        set side [expected_side $name]
        if {$side eq ""} {
            fail "port $name has no planned side"
            continue
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
            fail "port $name is not placed"
            continue
        }
        set box [rect [[lindex $bpins 0] getBBox]]
        set edges [touched_edges $box]
        lassign $box bx0 by0 bx1 by1
        set where "([um [expr {($bx0 + $bx1) / 2}]], [um [expr {($by0 + $by1) / 2}]])"
        if {$side eq "inner_corner"} {
            set distance [expr {[corner_distance $box] / $dbu}]
            if {!("notch_vertical" in $edges || "notch_horizontal" in $edges) || $distance > $corner_um} {
                fail "port $name at $where is not on the notch within $corner_um um of the inner corner"
            }
        } elseif {$side ni $edges} {
            fail "port $name at $where is not on the [string map {_ { }} $side] edge"
        }
    }
}

# SUPPLY SHAPES
# Between M2 and the lowest supply layer a supply shape may only be a via landing. pdngen joins the enclosures of a
# stack and stretches a narrow one to the layer's minimum area, so a shape passes when neither side is longer than
# the longest enclosure side of the supply vias on its layer, or than the narrowest enclosure stretched to the
# minimum area.
proc check_supply {} {
    global block tech top_signal supply_layers supply_pin
    set top_level [layer_level $top_signal]
    set landing_top [expr {[layer_level [lindex $supply_layers 0]] - 1}]
    set supply_nets [lmap net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set net
    }]
    if {[llength $supply_nets] == 0} {
        fail "no supply nets"
        return
    }

    set landing [dict create]
    set shapes {}
    foreach net $supply_nets {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    lappend shapes [list [$net getName] [[$sbox getTechLayer] getName] [$sbox getWireShapeType] [rect $sbox]]
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    set short [expr {min([$box getDX], [$box getDY])}]
                    set long [expr {max([$box getDX], [$box getDY])}]
                    set name [$layer getName]
                    if {[dict exists $landing $name]} {
                        lassign [dict get $landing $name] shortest longest
                        set short [expr {min($short, $shortest)}]
                        set long [expr {max($long, $longest)}]
                    }
                    dict set landing $name [list $short $long]
                }
            }
        }
    }

    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    dict for {name sides} $landing {
        lassign $sides shortest longest
        set layer [$tech findLayer $name]
        set stretched 0
        if {[$layer hasArea]} {
            set stretched [expr {ceil([$layer getArea] * $::dbu * $::dbu / $shortest)}]
        }
        dict set landing $name [expr {max($longest, $stretched) + 2 * $grid}]
    }

    set offending [dict create]
    set layers_seen {}
    foreach shape $shapes {
        lassign $shape net layer type box
        if {$type eq "STRIPE"} {
            lappend layers_seen $layer
        }
        if {$layer in $supply_layers || ($layer in $::rail_layers && $type eq "FOLLOWPIN")} continue
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level > 1 && $level <= $landing_top && [dict exists $landing $layer]} {
            lassign $box x0 y0 x1 y1
            if {max($x1 - $x0, $y1 - $y0) <= [dict get $landing $layer]} continue
        }
        lassign $box x0 y0 x1 y1
        dict lappend offending $layer "$net [um $x0] [um $y0] [um $x1] [um $y1]"
    }
    dict for {layer boxes} $offending {
        fail "[llength $boxes] supply shapes on $layer that are neither mesh, rail nor via landing, first [lindex $boxes 0]"
    }
    foreach layer $supply_layers {
        if {$layer ni $layers_seen} {
            fail "no supply stripes on $layer"
        }
    }

    # Notch
    if {[info exists ::notch] && $::notch ne {}} {
        set inside 0
        foreach net $supply_nets {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[overlap_area [rect $sbox] $::notch] > 0} {
                        incr inside
                    }
                }
            }
        }
        if {$inside > 0} {
            fail "$inside supply shapes in the notch"
        }
    }

    # Supply pins
    foreach net $supply_nets {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} {
            fail "supply net [$net getName] has no pin"
        }
        foreach bterm $bterms {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ne $supply_pin} {
                        fail "supply pin [name_of $bterm] has a shape on $layer, expected $supply_pin"
                        break
                    }
                }
            }
        }
    }
}

# FLOW SETTINGS
proc check_settings {} {
    global block top_signal pdn_script supply_layers
    set top_level [layer_level $top_signal]

    if {$::env(MAX_ROUTING_LAYER) ne $top_signal} {
        fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $top_signal"
    }
    foreach {kind stored} [list signals [$block getMaxRoutingLayer] clocks [$block getMaxLayerForClock]] {
        if {$stored > $top_level} {
            fail "the database routes $kind up to [[$::tech findRoutingLayer $stored] getName], above $top_signal"
        }
    }
    foreach name {IO_PLACER_H IO_PLACER_V MIN_CLK_ROUTING_LAYER} {
        if {[info exists ::env($name)] && [layer_level $::env($name)] > $top_level} {
            fail "$name is $::env($name), above $top_signal"
        }
    }

    # PDN script layers
    if {![file readable $pdn_script]} {
        fail "PDN script $pdn_script not found"
        return
    }
    set channel [open $pdn_script]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set stripes 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {![regexp {^(add_pdn_stripe|add_pdn_ring)\s} $line -> command]} continue
        if {![regexp -- {-layers?\s+(\{[^\}]*\}|\S+)} $line -> layers]} {
            fail "PDN script: no layer in '$line'"
            continue
        }
        set layers [string trim $layers "{}"]
        foreach layer $layers {
            if {[string match {*$*} $layer]} {
                fail "PDN script: layer '$layer' cannot be read in '$line'"
            } elseif {[regexp -- {-followpins} $line]} {
                if {$layer ni $::rail_layers} {
                    fail "PDN script: followpin rails on $layer"
                }
            } elseif {$layer ni $supply_layers} {
                fail "PDN script: $command on $layer"
            }
        }
        incr stripes
    }
    if {$stripes == 0} {
        fail "PDN script $pdn_script has no add_pdn_stripe"
    }
}

# SCAN
proc is_flop {master} {
    regexp {^(ASYNC_)?(DFF|SDF)} [$master getName]
}

proc is_scan_flop {master} {
    regexp {^SDF[HL]} [$master getName]
}

proc is_latch {master} {
    regexp {^D[HL]Lx} [$master getName]
}

proc is_repeater {master} {
    regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walks back through buffers and inverters to the cell or port that drives a net.
proc source_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [name_of $bterm]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {none}
        }
        set inst [$driver getInst]
        if {![is_repeater [$inst getMaster]]} {
            return [list cell $inst]
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return {none}
}

# A flop whose SI takes its own QN is a placeholder until stitching, so it is no scan connection.
proc is_scan_source {source {sink NULL}} {
    lassign $source kind object
    if {$kind eq "port"} {
        return [string match scan_in* $object]
    }
    if {$kind eq "cell" && $object ne $sink} {
        set master [$object getMaster]
        return [expr {[is_flop $master] || [is_latch $master]}]
    }
    return 0
}

# Scan elements that a net reaches through buffers and inverters: a scan input, a lockup latch or a scan output port.
proc scan_sinks {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [name_of $bterm]]} {
                lappend found [list port [name_of $bterm]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $master]} {
                lappend queue [output_net $inst]
            } elseif {[is_scan_flop $master] && $pin eq "SI"} {
                lappend found [list cell $inst]
            } elseif {[is_latch $master] && $pin eq "D"} {
                lappend found [list cell $inst]
            }
        }
    }
    return $found
}

proc find_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    return $bterm
}

proc check_scan {} {
    global block scan_exempt chain_count spares_file db_file

    # Spare cells in use
    set spares_used [dict create]
    if {$spares_file ne ""} {
        set channel [open $spares_file]
        set number 0
        foreach line [split [read $channel] \n] {
            incr number
            if {[regexp {^\s*(#|$)} $line]} continue
            if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> name master]} {
                fail "$spares_file line $number is not 'instance master': $line"
            } elseif {![string match spare_* $name]} {
                fail "$spares_file line $number: $name is not a spare instance"
            } elseif {[set inst [$block findInst $name]] eq "NULL"} {
                fail "$spares_file line $number: $name is not in $db_file"
            } elseif {[[$inst getMaster] getName] ne $master} {
                fail "$spares_file line $number: $name is [[$inst getMaster] getName], not $master"
            } else {
                dict set spares_used $name 1
            }
        }
        close $channel
    }

    # Scan replacement
    set unused $scan_exempt
    set scan_flops {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop $master]} continue
        # Spare flops stand outside the chains, and scripts/check_scan.tcl holds their inputs to tie cells. Those
        # that SPARES_USED names count as scan flops.
        if {[string match spare_* [$inst getName]] && ![dict exists $spares_used [$inst getName]]} continue
        if {[is_scan_flop $master]} {
            lappend scan_flops $inst
            continue
        }
        set name [name_of $inst]
        set exempt 0
        foreach pattern $scan_exempt {
            if {[string match $pattern $name]} {
                set exempt 1
                set unused [lsearch -all -inline -not -exact $unused $pattern]
            }
        }
        if {!$exempt} {
            lappend plain "$name ([$master getName])"
        }
    }
    foreach line [lrange $plain 0 19] {
        fail "flop without scan: $line"
    }
    if {[llength $plain] > 20} {
        fail "[expr {[llength $plain] - 20}] more flops without scan"
    }
    foreach pattern $unused {
        fail "scan exemption '$pattern' matches no flop"
    }
    note "[llength $scan_flops] scan flops"

    # Stitching state
    set stitched 0
    foreach inst $scan_flops {
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [is_scan_source [source_of [$si getNet]] $inst]} {
            incr stitched
        }
    }
    for {set i 0} {$i < $chain_count} {incr i} {
        set port [find_port "scan_out\[$i\]"]
        if {$port ne "NULL" && [is_scan_source [source_of [$port getNet]]]} {
            incr stitched
        }
    }
    if {$stitched == 0} {
        note "chains not stitched yet"
        return
    }

    # Chains
    set lengths {}
    set chained 0
    set visited [dict create]
    for {set i 0} {$i < $chain_count} {incr i} {
        set port [find_port "scan_in\[$i\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "chain $i: no scan_in\[$i\] net"
            continue
        }
        set net [$port getNet]
        set length 0
        while 1 {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                fail "chain $i: [llength $sinks] scan elements follow net [$net getName] after $length flops"
                set length -1
                break
            }
            lassign [lindex $sinks 0] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$i\]"} {
                    fail "chain $i ends at $object"
                    set length -1
                }
                break
            }
            if {[dict exists $visited $object]} {
                fail "chain $i: [name_of $object] is reached twice"
                set length -1
                break
            }
            dict set visited $object $i
            if {[is_scan_flop [$object getMaster]]} {
                incr length
            }
            set net [output_net $object]
            if {$net eq "NULL"} {
                fail "chain $i: [name_of $object] drives nothing"
                set length -1
                break
            }
        }
        if {$length >= 0} {
            lappend lengths $length
            incr chained $length
        }
    }
    if {$chained != [llength $scan_flops]} {
        fail "partly stitched: $chained of [llength $scan_flops] scan flops on complete chains"
    }
    if {[llength $lengths] > 0} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        note "chain lengths $shortest to $longest"
        if {$longest - $shortest > max(1, 0.02 * $longest)} {
            fail "chains differ by [expr {$longest - $shortest}] flops, more than 2% of $longest"
        }
    }
}

# ROUTING
proc via_boxes {via layer x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $boxes
}

proc pin_boxes {net layer} {
    set boxes {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry pin_layer box
            if {[$pin_layer getName] eq $layer} {
                lappend boxes [rect $box]
            }
        }
    }
    return $boxes
}

# Strict overlap that also holds for a box of zero width, such as a wire's centre line or a point.
proc crosses {box region} {
    lassign $box x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    expr {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0}
}

proc crosses_any {box boxes} {
    foreach other $boxes {
        if {[crosses $box $other]} {
            return 1
        }
    }
    return 0
}

proc inside_any {box boxes} {
    foreach other $boxes {
        if {[contains $other $box]} {
            return 1
        }
    }
    return 0
}

# Shapes of a router wire as {kind layer box via}: wire centre lines, vias at their centre and patches. The Tcl
# interface gives no extent of a patch, so a patch stands as its anchor point.
proc wire_shapes {decoder wire} {
    $decoder begin $wire
    set shapes {}
    set points [dict create]
    set layer NULL
    set point {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set point {}
        } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set point [dict get $points [$decoder getJunctionValue]]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            if {$op == $::odb::dbWireDecoder_POINT} {
                set next [$decoder getPoint]
            } else {
                set next [lrange [$decoder getPoint_ext] 0 1]
            }
            if {$point ne {}} {
                lassign $point xa ya
                lassign $next xb yb
                lappend shapes [list wire $layer [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
                    [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]] NULL]
            }
            set point $next
            dict set points [$decoder getJunctionId] $point
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            if {$op == $::odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            lassign $point x y
            lappend shapes [list via [$decoder getLayer] [list $x $y $x $y] $via]
            set layer [$decoder getLayer]
            dict set points [$decoder getJunctionId] $point
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            lassign $point x y
            lappend shapes [list patch $layer [list $x $y $x $y] NULL]
        }
    }
    return $shapes
}

proc tally {table key example} {
    upvar $table found
    if {[dict exists $found $key]} {
        lassign [dict get $found $key] count first
        dict set found $key [list [incr count] $first]
    } else {
        dict set found $key [list 1 $example]
    }
}

proc box_um {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 == $x1 && $y0 == $y1} {
        return "([um $x0], [um $y0])"
    }
    return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

# On this platform the router draws no M1 wires. It reaches a cell pin with a V1 via whose M1 enclosure overlaps
# the pin and may reach past it, so on M1 a via passes when its enclosure overlaps a pin of its net, and a wire or
# a patch only when it lies inside such a pin or at such a via.
proc check_routing {} {
    global block top_signal notch must_be_routed
    if {![info exists notch]} {
        fail "routing needs the L outline"
        return
    }
    set bottom_level [layer_level $::env(MIN_ROUTING_LAYER)]
    set top_level [layer_level $top_signal]
    set bottom_name [[$::tech findRoutingLayer $bottom_level] getName]
    set pin_name [[$::tech findRoutingLayer [expr {$bottom_level - 1}]] getName]

    set routed 0
    set unrouted {}
    set supply_routed {}
    set stray [dict create]
    set in_notch [dict create]
    set pin_vias 0
    set pin_shapes 0
    set decoder [odb::dbWireDecoder]

    foreach net [$block getNets] {
        set wire [$net getWire]
        set name [name_of $net]
        if {[$net getSigType] in {POWER GROUND}} {
            if {$wire ne "NULL"} {
                lappend supply_routed $name
            }
            continue
        }
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unrouted $name
            }
            continue
        }
        incr routed

        set pins {}
        set landings {}
        set low_shapes {}
        foreach shape [wire_shapes $decoder $wire] {
            lassign $shape kind layer box via
            if {$notch ne {} && [crosses $box $notch]} {
                tally in_notch $name "$name $kind at [box_um $box]"
            }
            if {$kind eq "via"} {
                set high [$via getTopLayer]
                if {[$high getRoutingLevel] > $top_level} {
                    tally stray [$high getName] "$name via [$via getName] at [box_um $box]"
                }
                if {[[$via getBottomLayer] getRoutingLevel] >= $bottom_level} continue
                if {$pins eq {}} {
                    set pins [pin_boxes $net $pin_name]
                }
                lassign $box x y
                set landed 0
                foreach enclosure [via_boxes $via $pin_name $x $y] {
                    if {[crosses_any $enclosure $pins]} {
                        set landed 1
                    }
                }
                if {$landed} {
                    incr pin_vias
                    lappend landings $box
                } else {
                    tally stray $pin_name "$name via [$via getName] off its pins at [box_um $box]"
                }
                continue
            }
            set level [$layer getRoutingLevel]
            if {$level > $top_level} {
                tally stray [$layer getName] "$name $kind at [box_um $box]"
            } elseif {$level < $bottom_level} {
                lappend low_shapes $shape
            }
        }

        foreach shape $low_shapes {
            lassign $shape kind layer box
            if {$pins eq {}} {
                set pins [pin_boxes $net $pin_name]
            }
            if {[$layer getName] eq $pin_name && ([inside_any $box $pins] || ($kind eq "patch" && $box in $landings))} {
                incr pin_shapes
            } else {
                tally stray [$layer getName] "$name $kind at [box_um $box] off its pins"
            }
        }

        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                set layer [$sbox getTechLayer]
                set level [$layer getRoutingLevel]
                if {$level < $bottom_level || $level > $top_level} {
                    tally stray [$layer getName] "$name special wire at [box_um [rect $sbox]]"
                }
            }
        }
    }

    if {$routed == 0} {
        if {$must_be_routed} {
            fail "no net of the database is routed"
        } else {
            note "not routed yet"
        }
        return
    }
    note "$routed signal and clock nets routed, $pin_vias V1 vias and $pin_shapes $pin_name wires or patches on pins"
    dict for {layer found} $stray {
        lassign $found count example
        fail "$count signal or clock shapes on $layer outside $bottom_name to $top_signal, first $example"
    }
    if {[dict size $in_notch] > 0} {
        lassign [lindex [dict values $in_notch] 0] count example
        fail "[dict size $in_notch] nets are routed into the notch, first $example"
    }
    if {[llength $unrouted] > 0} {
        fail "[llength $unrouted] nets with more than one pin have no routing, first [lindex $unrouted 0]"
    }
    if {[llength $supply_routed] > 0} {
        fail "the router drew wires on supply nets [join $supply_routed {, }], where only the grid belongs"
    }
}

# RUN
puts "check_floorplan: $db_file"
foreach file [concat [list $db_file $settings_file] $spares_file] {
    if {![file readable $file]} {
        puts "FAIL: $file not found"
        puts "CHECK FLOORPLAN FAIL"
        exit 1
    }
}
source $settings_file
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

foreach group $groups {
    if {[info procs check_$group] eq ""} {
        fail "no check group $group"
        continue
    }
    if {[catch {check_$group} message]} {
        fail "$group check stopped: $message"
    }
}

if {$failures > 0} {
    puts "CHECK FLOORPLAN FAIL"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
