# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file       [setting SCAN_DB build/flow/6_final.odb]
set settings_file [setting FLOW_SETTINGS build/flow/platform.tcl]
set spares_file   [setting SPARES_USED ""]       ;# spare cells that a change of function uses, 'instance master'
set chain_count   16
set balance_limit 0.02                            ;# of the longest chain
set clock_ports   {clk pclk}
set first_stages  {{*/u_*_sync/meta*} {*_reset/stages\[0\]*}}   ;# mpr_sync and mpr_reset_sync

set failures 0

proc fail {message} {
    incr ::failures
    if {$::failures <= 50} {
        puts "FAIL: $message"
    }
}

proc plain {name} {
    string map {\\ {}} $name
}

# SOURCES
# A pin's net is followed back through buffers and inverters, and for a clock through clock gates too, to a port.
# The result is the port name, with a ! in front for an odd number of inversions.
proc source_port {net {through_gates 0}} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "unconnected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "!" : ""}][$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return "[plain [$inst getName]] ($master)"
        }
    }
    return "a path deeper than 64 cells"
}

# RUN
puts "check_scan: $db_file"
foreach file [concat [list $db_file $settings_file scripts/scan_chains.tcl] $spares_file] {
    if {![file readable $file]} {
        puts "FAIL: $file not found"
        puts "SCAN CHECK FAIL"
        exit 1
    }
}
source $settings_file
source scripts/scan_chains.tcl
read_db $db_file
set block [ord::get_db_block]

# SPARE CELLS IN USE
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

# SCAN FLOPS AND CLOCK GATES
# Spare flops (spare_*) stand outside the chains, every input held by a tie cell. Those that SPARES_USED names are
# checked as scan flops.
set scan_flops {}
set spare_flops 0
set used_flops 0
set domain [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind [scan_element_kind [$inst getMaster]]
    if {$kind eq "flop" && [dict exists $spares_used [$inst getName]]} {
        incr used_flops
    } elseif {$kind eq "flop" && [string match spare_* [$inst getName]]} {
        foreach pin {CLK D SI SE} {
            set source [source_port [[$inst findITerm $pin] getNet]]
            if {![string match "* (TIELO*)" $source]} {
                fail "spare flop [plain [$inst getName]] takes $pin from $source, not a tie cell"
            }
        }
        incr spare_flops
        continue
    }
    if {$kind eq "flop"} {
        lappend scan_flops $inst
        set clock [source_port [[$inst findITerm CLK] getNet] 1]
        if {$clock ni $clock_ports} {
            fail "scan flop [plain [$inst getName]] is clocked from $clock"
        }
        dict set domain [$inst getId] $clock
    }
    if {$kind eq "flop" || [string match ICG* $master]} {
        set enable [source_port [[$inst findITerm SE] getNet]]
        if {$enable ne "scan_en"} {
            fail "SE of [plain [$inst getName]] ($master) comes from $enable, not scan_en"
        }
    }
}
if {[llength $scan_flops] == 0} {
    fail "no scan flops in $db_file"
}
puts "spare flops outside the chains, inputs tied: $spare_flops"
if {$spares_file ne ""} {
    puts "spare flops in use from $spares_file, checked as scan flops: $used_flops"
}

set first_stage [dict create]
foreach pattern $first_stages {
    set matched 0
    foreach inst $scan_flops {
        if {[string match $pattern [plain [$inst getName]]]} {
            dict set first_stage [$inst getId] 1
            incr matched
        }
    }
    if {$matched == 0} {
        fail "synchronizer pattern $pattern matches no scan flop"
    }
}

# CHAINS
set chains [scan_chains $block $chain_count]
set lengths {}
set on_chain [dict create]
set table {}
foreach chain $chains {
    set index [dict get $chain index]
    if {[dict get $chain status] ne "ok"} {
        fail "chain $index [dict get $chain reason]"
        continue
    }
    set flops 0
    set lockups 0
    set repeaters 0
    set inversions 0
    set previous NULL
    set pending {}
    foreach element [dict get $chain elements] {
        lassign $element name master kind
        set inst [$block findInst $name]
        switch $kind {
            flop {
                if {![dict exists $domain [$inst getId]]} {
                    fail "chain $index passes through spare flop [plain $name], which SPARES_USED does not name"
                    continue
                }
                incr flops
                incr inversions
                dict incr on_chain [$inst getId]
                set clock [dict get $domain [$inst getId]]
                if {$previous ne "NULL"} {
                    set previous_clock [dict get $domain [$previous getId]]
                    if {$previous_clock ne $clock && [llength $pending] != 1} {
                        fail "chain $index changes from $previous_clock to $clock at [plain $name] with\
                              [llength $pending] lockup latches"
                    }
                    if {$previous_clock eq $clock && [llength $pending] > 0} {
                        fail "chain $index has a lockup latch inside the $clock run before [plain $name]"
                    }
                    foreach latch $pending {
                        set latch_clock [source_port [[$latch findITerm CLK] getNet] 1]
                        if {$latch_clock ne $previous_clock} {
                            fail "lockup latch [plain [$latch getName]] is clocked from $latch_clock, not from\
                                  $previous_clock of the stage before it"
                        }
                    }
                } elseif {[llength $pending] > 0} {
                    fail "chain $index starts with a lockup latch"
                }
                set previous $inst
                set pending {}
            }
            lockup {
                incr lockups
                lappend pending $inst
            }
            inverter {
                incr repeaters
                incr inversions
            }
            buffer {
                incr repeaters
            }
        }
    }
    if {[llength $pending] > 0} {
        fail "chain $index ends on a lockup latch"
    }
    if {$previous eq "NULL"} {
        fail "chain $index holds no scan flop"
        continue
    }
    if {[dict exists $first_stage [$previous getId]]} {
        fail "chain $index ends on the synchronizer first stage [plain [$previous getName]]"
    }
    set first [lsearch -inline -index 2 [dict get $chain elements] flop]
    set clocks [lsort -unique [lmap element [dict get $chain elements] {
        if {[lindex $element 2] ne "flop"} continue
        set id [[$block findInst [lindex $element 0]] getId]
        if {![dict exists $domain $id]} continue
        dict get $domain $id
    }]]
    lappend lengths $flops
    lappend table [list $index $flops $lockups $repeaters $inversions [join $clocks ,] \
        [plain [lindex $first 0]] [plain [$previous getName]]]
}

foreach inst $scan_flops {
    set count [expr {[dict exists $on_chain [$inst getId]] ? [dict get $on_chain [$inst getId]] : 0}]
    if {$count != 1} {
        fail "scan flop [plain [$inst getName]] is on $count chains"
    }
}
if {[llength $lengths] != $chain_count} {
    fail "[llength $lengths] complete chains, expected $chain_count"
}
if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > $balance_limit * $longest} {
        fail "chains of $shortest to $longest flops differ by more than [expr {100 * $balance_limit}]% of the longest"
    }
}

# REPORT
puts [format "%-5s %6s %7s %9s %10s %-9s %-40s %s" chain flops lockups repeaters inversions clocks first last]
foreach row $table {
    puts [format "%-5d %6d %7d %9d %10d %-9s %-40s %s" {*}$row]
}
set lockup_total [tcl::mathop::+ 0 {*}[lmap row $table {lindex $row 2}]]
if {[llength $lengths] > 0} {
    puts "scan flops [llength $scan_flops], chains of $shortest to $longest flops, lockup latches $lockup_total"
}

if {$failures > 0} {
    if {$failures > 50} {
        puts "FAIL: [expr {$failures - 50}] more failures"
    }
    puts "SCAN CHECK FAIL"
    exit 1
}
puts "SCAN CHECK PASS"
