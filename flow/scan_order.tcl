# Procedures of the tree stage's scan order (flow/tree.tcl), kept apart so that a study can load them alone.

# The clock nets from the clock port down to a register's clock pin, through buffers, inverters and clock gates.
proc clock_branch {inst} {
    set branch {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            error "clock of [$inst getName] ends on an unconnected pin"
        }
        set branch [linsert $branch 0 [$net getName]]
        if {[llength [$net getBTerms]]} {
            return $branch
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] of [$inst getName] has no driver"
        }
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            error "clock of [$inst getName] passes [$driver getName], neither a buffer nor a clock gate"
        }
        set net [$input getNet]
    }
    error "clock of [$inst getName] is deeper than 64 cells"
}

# Units {index branch members} ordered depth first along their branches from DEPTH down, each group of one net taken
# where the placement order first reaches it.
proc branch_order {units depth} {
    if {[llength $units] <= 1} {
        return $units
    }
    set groups [dict create]
    set leaves {}
    foreach unit $units {
        set branch [lindex $unit 1]
        if {$depth >= [llength $branch]} {
            lappend leaves $unit
        } else {
            dict lappend groups [lindex $branch $depth] $unit
        }
    }
    set parts [lmap unit [lsort -integer -index 0 $leaves] {list [lindex $unit 0] [list $unit]}]
    dict for {net members} $groups {
        set first [tcl::mathfunc::min {*}[lmap unit $members {lindex $unit 0}]]
        lappend parts [list $first [branch_order $members [expr {$depth + 1}]]]
    }
    set ordered {}
    foreach part [lsort -integer -index 0 $parts] {
        lappend ordered {*}[lindex $part 1]
    }
    return $ordered
}

proc clock_arrival {inst} {
    set value [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [$inst getName]"
    }
    return $value
}

proc stage_input {inst} {
    $inst findITerm [expr {[scan_element_kind [$inst getMaster]] eq "lockup" ? "D" : "SI"}]
}

proc is_first_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc location_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Flop to flop hops inside a clock run: {hops, on one leaf net, on leaves of one parent, farther apart, of those
# farther apart the ones that capture later than they launch, hop length}.
proc order_figures {stages} {
    set figures {0 0 0 0 0 0}
    set previous NULL
    foreach inst $stages {
        if {$previous ne "NULL"} {
            lset figures 5 [expr {[lindex $figures 5] + [location_distance $previous $inst]}]
            if {[scan_element_kind [$inst getMaster]] eq "flop" && [scan_element_kind [$previous getMaster]] eq "flop"} {
                set here [clock_branch $inst]
                set there [clock_branch $previous]
                lset figures 0 [expr {[lindex $figures 0] + 1}]
                if {[lindex $here end] eq [lindex $there end]} {
                    lset figures 1 [expr {[lindex $figures 1] + 1}]
                } elseif {[lindex $here end-1] eq [lindex $there end-1]} {
                    lset figures 2 [expr {[lindex $figures 2] + 1}]
                } else {
                    lset figures 3 [expr {[lindex $figures 3] + 1}]
                    if {[clock_arrival $inst] > [clock_arrival $previous]} {
                        lset figures 4 [expr {[lindex $figures 4] + 1}]
                    }
                }
            }
        }
        set previous $inst
    }
    return $figures
}

proc tree_order {stages {window 0} {method tree}} {
    set ordered {}
    set run {}
    foreach inst [concat $stages NULL] {
        if {$inst ne "NULL" && [scan_element_kind [$inst getMaster]] eq "flop"} {
            lappend run $inst
            continue
        }

        # Units of the run in placement order; a first stage keeps its second stage behind it.
        set units {}
        for {set index 0} {$index < [llength $run]} {incr index} {
            set member [lindex $run $index]
            set unit [list $member]
            if {[is_first_stage $member]} {
                incr index
                lappend unit [lindex $run $index]
            }
            lappend units [list [llength $units] [clock_branch $member] $unit]
        }
        set sorted {}
        set step [expr {$window > 0 ? $window : max(1, [llength $units])}]
        if {$method eq "greedy"} {
            set sorted [greedy_units $units $window]
        } else {
            for {set start 0} {$start < [llength $units]} {incr start $step} {
                lappend sorted {*}[branch_order [lrange $units $start [expr {$start + $step - 1}]] 0]
            }
        }

        # The scan input port times its hold against the mean clock arrival, so the chain opens on the earliest
        # flop of the first leaf net that it visits.
        if {[llength $ordered] == 0 && [llength $sorted] > 1} {
            set leaf [lindex $sorted 0 1 end]
            set earliest 0
            for {set index 1} {$index < [llength $sorted] && [lindex $sorted $index 1 end] eq $leaf} {incr index} {
                if {[clock_arrival [lindex $sorted $index 2 0]] < [clock_arrival [lindex $sorted $earliest 2 0]]} {
                    set earliest $index
                }
            }
            set sorted [linsert [lreplace $sorted $earliest $earliest] 0 [lindex $sorted $earliest]]
        }
        foreach unit $sorted {
            lappend ordered {*}[lindex $unit 2]
        }
        set run {}
        if {$inst ne "NULL"} {
            lappend ordered $inst
        }
    }
    return $ordered
}


# Units {index branch members} of one clock run, in placement order, ordered greedily: among the first LOOKAHEAD
# units not yet taken, the next is the nearest one on the last unit's leaf net, else the nearest on a leaf of the
# same parent, else the first in placement order.
proc greedy_units {units lookahead} {
    set ordered {}
    set last ""
    while {[llength $units]} {
        set choice 0
        if {$last ne ""} {
            set best ""
            set best_rank 3
            set limit [expr {min($lookahead, [llength $units])}]
            for {set index 0} {$index < $limit} {incr index} {
                set unit [lindex $units $index]
                set branch [lindex $unit 1]
                set last_branch [lindex $last 1]
                if {[lindex $branch end] eq [lindex $last_branch end]} {
                    set rank 0
                } elseif {[lindex $branch end-1] eq [lindex $last_branch end-1]} {
                    set rank 1
                } else {
                    continue
                }
                set distance [location_distance [lindex $last 2 end] [lindex $unit 2 0]]
                if {$rank < $best_rank || ($rank == $best_rank && $distance < $best)} {
                    set best_rank $rank
                    set best $distance
                    set choice $index
                }
            }
        }
        set last [lindex $units $choice]
        lappend ordered $last
        set units [lreplace $units $choice $choice]
    }
    return $ordered
}
