source flow/session.tcl
open_design $::env(FLOW_BUILD)/1_2_yosys.v
source flow/outline.tcl

# DIE AND ROWS
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# NOTCH
# Rows are cut back to the notch's core edge, which keeps the same margin as the outer edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_notch_x [expr {round(($notch_x - $margin) * $dbu)}]
set core_notch_y [expr {round(($notch_y - $margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $core_notch_y} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($core_notch_x - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $core_notch_x $core_notch_y $die_x $die_y
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] $die_x $die_y
    }
}

save_stage 2_1_floorplan
