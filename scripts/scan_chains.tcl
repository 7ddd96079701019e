proc scan_element_kind {master} {
    set name [$master getName]
    if {[regexp {^SDF[HL]} $name]} {
        return flop
    }
    if {[regexp {^DLLx} $name]} {
        return lockup
    }
    if {[regexp {^(BUF|HB)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    return other
}

# Scan stages that a net reaches through buffers and inverters, each with the repeaters on the way. A stage is an
# SI pin, the D pin of a lockup latch or a scan output port.
proc scan_stages_after {net} {
    set found {}
    set queue [list [list $net {}]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net path
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $path]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set kind [scan_element_kind [$inst getMaster]]
            if {($kind eq "flop" && $pin eq "SI") || ($kind eq "lockup" && $pin eq "D")} {
                lappend found [list $kind $inst $path]
            } elseif {$kind eq "buffer" || $kind eq "inverter"} {
                set output [scan_output_net $inst]
                if {$output ne "NULL"} {
                    lappend queue [list $output [concat $path [list $inst]]]
                }
            }
        }
    }
    return $found
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Each chain is a dict: index, status (ok or broken), reason, and elements, a list of {name master kind} from
# scan_in to scan_out.
proc scan_chains {block {count 16}} {
    set chains {}
    set visited [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set elements {}
        set status broken
        set reason ""
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend chains [dict create index $index status broken reason "no net on scan_in\[$index\]" elements {}]
            continue
        }
        set net [$port getNet]
        set where "scan_in\[$index\]"
        while 1 {
            set stages [scan_stages_after $net]
            if {[llength $stages] == 0} {
                set reason "breaks after $where: net [$net getName] reaches no scan stage"
                break
            }
            if {[llength $stages] > 1} {
                set names [lmap stage $stages {
                    expr {[lindex $stage 0] eq "port" ? [lindex $stage 1] : [[lindex $stage 1] getName]}
                }]
                set reason "forks after $where into [join [lrange $names 0 3] {, }]"
                break
            }
            lassign [lindex $stages 0] kind object path
            foreach repeater $path {
                lappend elements [list [$repeater getName] [[$repeater getMaster] getName] \
                    [scan_element_kind [$repeater getMaster]]]
            }
            if {$kind eq "port"} {
                if {$object eq "scan_out\[$index\]"} {
                    set status ok
                } else {
                    set reason "ends at $object"
                }
                break
            }
            if {[dict exists $visited [$object getId]]} {
                set reason "reaches [$object getName] a second time"
                break
            }
            dict set visited [$object getId] $index
            lappend elements [list [$object getName] [[$object getMaster] getName] $kind]
            set where [$object getName]
            set net [scan_output_net $object]
            if {$net eq "NULL"} {
                set reason "breaks after $where: no output net"
                break
            }
        }
        lappend chains [dict create index $index status $status reason $reason elements $elements]
    }
    return $chains
}
