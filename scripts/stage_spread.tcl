# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file       [setting SPREAD_DB build/flow/3_place.odb]
set settings_file [setting FLOW_SETTINGS build/flow/platform.tcl]
set sdc_file      [setting SPREAD_SDC constraints/func.sdc]
set table_file    [setting STAGE_TABLE doc/plan.rst]
set spef_file     [setting SPREAD_SPEF ""]     ;# extracted parasitics of a routed database
set clock_name    clk
set spread_share  0.20

set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

proc give_up {message} {
    puts "FAIL: $message"
    puts "CHECK SPREAD FAIL"
    exit 1
}

source [file join [file dirname [info script]] stage_table.tcl]

proc is_register {master} {
    regexp {^(ASYNC_)?(DFF|SDF)} [$master getName]
}

proc glob_pattern {pattern} {
    string map {\\ \\\\ [ \\[ ] \\]} $pattern
}

# INPUTS
puts "stage_spread: $db_file[expr {$spef_file ne "" ? " with $spef_file" : ""}], $sdc_file, stage table of $table_file"
foreach file [list $db_file $settings_file $sdc_file $table_file] {
    if {![file readable $file]} {
        give_up "$file not found"
    }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
    give_up "$spef_file not found"
}
if {[catch {read_stage_table $table_file} stages]} {
    give_up "stage table: $stages"
}

# DESIGN AT SS
source $settings_file
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]

# The SDC propagates clocks once the tree is built, which shows as a repeater on the clock port's net.
set ::clock_tree_built 0
set clock_port [$block findBTerm $clock_name]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    give_up "no $clock_name port"
}
foreach iterm [[$clock_port getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}

# A routed database is timed only with its extracted parasitics and the built clock tree.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && $spef_file eq ""} {
    give_up "$db_file is routed, so its SPEF must be given (SPREAD_SPEF)"
}
if {$spef_file ne "" && !($routed && $::clock_tree_built)} {
    give_up "$spef_file given for a database without routing or without a clock tree"
}

if {[catch {read_sdc $sdc_file} message]} {
    give_up "$sdc_file: $message"
}
source $::env(SET_RC_TCL)
if {$spef_file ne ""} {
    set_propagated_clock [all_clocks]
    if {[catch {read_spef $spef_file} message]} {
        give_up "$spef_file: $message"
    }

    # Outputs that are open or drive no other pin, such as the tree's dummy loads, have nothing to annotate.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
            count listed partial]} {
        give_up "parasitic annotation report not understood: $annotation"
    }
    set missing {}
    set open_outputs 0
    foreach name [split [string trim $listed] "\n"] {
        set name [string trim $name]
        if {$name eq ""} continue
        if {[catch {get_nets -quiet -of_objects [get_pins $name]} net]} {
            lappend missing $name
        } elseif {$net ne "" && $net ne "NULL"
                && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing $name
        } else {
            incr open_outputs
        }
    }
    if {[llength $missing] + $partial > 0} {
        give_up "[llength $missing] drivers without parasitics (first [lindex $missing 0]) and $partial partly annotated in $spef_file"
    }
    puts "INFO: every driver annotated but $open_outputs outputs that drive no other pin"
    set parasitics "extracted from $spef_file"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    give_up "no clock $clock_name in $sdc_file"
}
set period [get_property $clock period]
set limit [expr {$spread_share * $period}]
puts "clock $clock_name [format %.1f $period] ps, clock tree [expr {$::clock_tree_built ? "propagated" : "ideal"}], $parasitics"

# REGISTERS
# A pattern may name the RTL register without the cell suffix that synthesis appends ($_DFF_P_ and the like).
set registers {}
foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]]} {
        set name [string map {\\ {}} [$inst getName]]
        lappend registers [list $name [regsub {\$_[A-Z0-9_]+_$} $name {}] $inst]
    }
}
if {[llength $registers] == 0} {
    give_up "no registers in $db_file"
}

# STAGE FIGURES
set rows {}
foreach stage $stages {
    lassign $stage name datapath patterns
    if {!$datapath} continue

    set members {}
    foreach pattern $patterns {
        set glob [glob_pattern $pattern]
        set matched 0
        foreach register $registers {
            lassign $register full rtl inst
            if {[string match $glob $full] || [string match $glob $rtl]} {
                dict set members $full $inst
                incr matched
            }
        }
        if {$matched == 0} {
            fail "stage '$name': pattern $pattern matches no register"
        }
    }
    if {[dict size $members] == 0} {
        continue
    }

    set worst ""
    set worst_register ""
    set untimed 0
    dict for {register inst} $members {
        if {[catch {get_property [[sta::find_instance [$inst getName]] find_pin D] slack_max} slack]} {
            give_up "stage '$name': no setup slack at $register/D: $slack"
        }
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            incr untimed
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_register $register
        }
    }
    if {$worst eq ""} {
        fail "stage '$name': no register has a timed setup check"
        continue
    }
    if {$untimed > 0} {
        puts "INFO: stage '$name': $untimed of [dict size $members] registers have no setup check"
    }
    lappend rows [list $name [dict size $members] $worst [expr {$period - $worst}] $worst_register]
}

# REPORT
if {[llength $rows] == 0} {
    give_up "no datapath stage was timed"
}
set format "%-22s %9s %12s %14s  %s"
puts [format $format stage registers "slack (ps)" "period - slack" "worst endpoint"]
foreach row $rows {
    lassign $row name count slack figure register
    puts [format $format $name $count [format %.1f $slack] [format %.1f $figure] $register]
}
set figures [lmap row $rows { lindex $row 3 }]
set spread [expr {[tcl::mathfunc::max {*}$figures] - [tcl::mathfunc::min {*}$figures]}]
puts [format "spread %.1f ps, limit %.1f ps (%.0f%% of %.1f ps)" $spread $limit [expr {100 * $spread_share}] $period]
if {$spread > $limit} {
    fail [format "stage spread %.1f ps above %.1f ps" $spread $limit]
}

if {$failures > 0} {
    puts "CHECK SPREAD FAIL"
    exit 1
}
puts "CHECK SPREAD PASS"
