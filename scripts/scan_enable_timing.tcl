# Record script: the scan enable's paths in release 1.2's shift constraints on a routed block, one corner a session
# (as sign-off reads them): the least setup and hold slack from scan_en to an SE pin or clock-gate test enable in
# each clock, and the worst of the whole mode. Sign-off's own slack check judges the mode; this script only breaks
# out the scan enable's part of it for the run records.
#   FLOW_SETTINGS=build/pause/platform.tcl SCAN_EN_DB=build/pause/6_final.odb SCAN_EN_SPEF=build/pause/6_final.spef \
#   SCAN_EN_CORNER=slow openroad -exit -no_init -threads 2 scripts/scan_enable_timing.tcl
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set settings_file [setting FLOW_SETTINGS build/pause/platform.tcl]
set db_file       [setting SCAN_EN_DB build/pause/6_final.odb]
set spef_file     [setting SCAN_EN_SPEF build/pause/6_final.spef]
set sdc_file      [setting SCAN_EN_SDC constraints/shift_enable.sdc]
set corner        [setting SCAN_EN_CORNER slow]

foreach path [list $settings_file $db_file $spef_file $sdc_file] {
    if {![file readable $path]} {
        puts "SCAN ENABLE TIMING FAIL: $path not found"
        exit 1
    }
}
if {$corner ni {slow typical fast}} {
    puts "SCAN ENABLE TIMING FAIL: corner $corner is not slow, typical or fast"
    exit 1
}
source $settings_file
source $::env(PLATFORM_TCL)
set libs [dict get {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} $corner]
define_corners $corner
foreach lib $::env($libs) {
    read_liberty -corner $corner $lib
}
read_db $db_file
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# A scan enable held by case analysis has no path, and the script then fails below.
set scan_en [get_ports scan_en]

foreach {kind delay} {setup max hold min} {
    foreach clock {clk pclk} {
        set paths [find_timing_paths -from $scan_en -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "SCAN ENABLE TIMING FAIL: no $kind path from scan_en to a $clock register"
            exit 1
        }
        set path [lindex $paths 0]
        set pin [get_full_name [$path pin]]
        puts [format "scan_en %s %s %s: slack %.1f ps at %s" $corner $kind $clock [expr {[$path slack] * 1e12}] $pin]
    }
}
puts "shift $corner, whole mode:"
report_worst_slack -max
report_worst_slack -min
puts "SCAN ENABLE TIMING DONE"
