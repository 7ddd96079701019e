# Mean clock arrival at SS (the late arrival, as the flow's view gives it) at the clock pins of a clock's registers,
# or of its port registers alone: those that capture an input or launch an output of the block's interface through
# logic alone. Clock gates and SRAMs are not registers here. Sourced by the tree stage and by scripts/tree_latency.tcl.
proc interface_port {port} {
    set name [get_full_name $port]
    foreach pattern {clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*} {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc clock_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "no register clocked by $clock"
    }
    return $pins
}

proc port_register_pins {clock} {
    set inputs [lmap port [all_inputs] {expr {[interface_port $port] ? $port : [continue]}}]
    set outputs [lmap port [all_outputs] {expr {[interface_port $port] ? $port : [continue]}}]
    set insts [dict create]
    foreach inst [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
        dict set insts [get_full_name $inst] 1
    }
    foreach inst [get_fanin -to $outputs -startpoints_only -flat -only_cells] {
        dict set insts [get_full_name $inst] 1
    }
    set pins {}
    foreach pin [clock_register_pins $clock] {
        if {[dict exists $insts [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "no port register clocked by $clock"
    }
    return $pins
}

proc mean_arrival {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend values $value
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
