# Deliberate test bug: the extracted net into one register of the first datapath stage gets 10,000 times its resistance.
set spef_file build/flow/6_final.spef
if {[info exists ::env(SPREAD_SPEF)] && $::env(SPREAD_SPEF) ne ""} {
    set spef_file $::env(SPREAD_SPEF)
}
set table_file doc/plan.rst
if {[info exists ::env(STAGE_TABLE)] && $::env(STAGE_TABLE) ne ""} {
    set table_file $::env(STAGE_TABLE)
}
source scripts/stage_table.tcl

set patterns {}
foreach stage [read_stage_table $table_file] {
    lassign $stage name datapath stage_patterns
    if {$datapath} {
        set patterns [lmap pattern $stage_patterns { string map {\\ \\\\ [ \\[ ] \\]} $pattern }]
        break
    }
}

# REGISTERS OF THE STAGE
# SPEF escapes brackets, dots and dollars in names, and the synthesized names carry the RTL cell suffix.
proc matches {name patterns} {
    set name [regsub -all {\\(.)} $name {\1}]
    set rtl [regsub {\$_[A-Z0-9_]+_$} $name {}]
    foreach pattern $patterns {
        if {[string match $pattern $name] || [string match $pattern $rtl]} {
            return 1
        }
    }
    return 0
}

set channel [open $spef_file]
set registers [dict create]
set in_map 0
set net ""
set target ""
while {[gets $channel line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
        set in_map 1
        continue
    }
    if {$in_map} {
        if {[regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name]} {
            if {[matches $name $patterns]} {
                dict set registers $index 1
            }
            continue
        }
        if {[string trim $line] ne ""} {
            set in_map 0
        }
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} continue
    if {$net ne "" && [regexp {^\*I\s+(\*[0-9]+):D\s+I\s} $line -> index] && [dict exists $registers $index]} {
        set target $net
        break
    }
}
close $channel
if {$target eq ""} {
    error "no net into a register of the first datapath stage in $spef_file"
}

# RESISTANCE
set input [open $spef_file]
set output [open $spef_file.new w]
set inside 0
set resistances 0
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
        set inside [expr {$net eq $target}]
        set resistances 0
    } elseif {[regexp {^\*([A-Z_]+)} $line -> section]} {
        set resistances [expr {$section eq "RES"}]
    } elseif {$inside && $resistances && [regexp {^(\s*[0-9]+\s+\S+\s+\S+\s+)([-+0-9.eE]+)(.*)$} $line -> head value tail]} {
        set line "$head[expr {$value * 1.0e4}]$tail"
        incr changed
    }
    puts $output $line
}
close $input
close $output
if {$changed == 0} {
    file delete $spef_file.new
    error "net $target has no resistances in $spef_file"
}
file rename -force $spef_file.new $spef_file
puts "$changed resistances of net $target raised"
