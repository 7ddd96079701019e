# INTERFACE CLOCK TAPS
# Sourced by the ECO stage (flow/eco.tcl) ahead of its repair and whole-block route, with the routed database open.
#
# The arcs that the SoC reads from the views must stay within 10 ps of release 1.0's (scripts/check_interface.py).
# The tree stage restores the mean latency of the port registers at the root, which moves every register together.
# Two things that a root delay cannot mend moved the shape port's arcs in run 14, which this flow built without these
# taps (runs/r14_recovery.rst, Interface; runs/r15_interface.rst):
# - the register that launches s_axis_tready hangs on a leaf 28 ps earlier at SS than in release 1.0, so its clock
#   to output came 26 ps earlier at SS and 17 ps earlier at FF;
# - the port budgets count from the port registers' mean latency, which lay 6.5 ps earlier at SS, while the
#   registers of s_axis_tdata[1, 2, 6, 7, 10] kept their latency; the port hold repair gave those pins one buffer
#   more than in release 1.0, and a pin with more buffers has less hold and more setup at SS, since buffers slow down
#   more from FF to SS than the clock does: the shape input's least hold at SS came 19 ps lower and its most setup
#   16 ps higher.
# Each register below is clocked later through a tap buffer between its leaf and its clock pin; the registers of one
# leaf share one tap, and the s_axis_tready register has two in series. The ECO's hold repair below runs on the
# routed wires with no wire on the new tap nets, so it sees a tap's delay without its wire: at FF about 10 ps for a
# BUFx2 and 14 ps for a BUFx4 on the five registers of s_axis_tdata[1, 2, 6, 7, 10], which had 15 to 19 ps of hold
# at FF. A BUFx2 there left those pins' FF hold just under the port paths' 10 ps margin, the repair added one buffer
# to each, and with the routed tap (about 30 ps at SS) the shape setup's most at SS ended 11.8 ps off release 1.0's;
# a BUFx4 makes the one added buffer certain and the routed tap later, and the same run then passed with every arc
# within 10 ps (runs/r15_interface.rst, Trials). The list holds for this placement and tree only: the stages before
# this one repeat exactly at a fixed thread count, and check-interface judges the views after every build.
# A tap makes hold into its register harder by its delay; every path into a tapped register, port paths included,
# is repaired by the ECO stage's hold repair after this.
set interface_taps {
    {u_input_queue/s_axis_tready$_SDFF_PN0_} {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    {u_input_queue/beat_data[1]$_DFF_P_ u_input_queue/beat_data[2]$_DFF_P_ u_input_queue/beat_data[6]$_DFF_P_
     u_input_queue/beat_data[7]$_DFF_P_ u_input_queue/beat_data[10]$_DFF_P_} BUFx4_ASAP7_75t_L
    {u_input_queue/beat_data[15]$_DFF_P_ u_input_queue/beat_data[17]$_DFF_P_} BUFx2_ASAP7_75t_L
    {u_input_queue/beat_data[0]$_DFF_P_} BUFx2_ASAP7_75t_L
    {u_input_queue/beat_data[20]$_DFF_P_} BUFx2_ASAP7_75t_L
    {u_input_queue/beat_data[22]$_DFF_P_} BUFx2_ASAP7_75t_L
}
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set tap_count 0
foreach {registers tap_cells} $interface_taps {
    set clock_pins {}
    set leaf ""
    foreach name $registers {
        if {![dict exists $clock_pin_of $name]} {
            error "interface tap: no register $name"
        }
        set pin [dict get $clock_pin_of $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            error "interface tap: $name is not on a clock net"
        }
        if {$leaf ne "" && [$net getName] ne $leaf} {
            error "interface tap: $name is on [$net getName], the others on $leaf"
        }
        set leaf [$net getName]
        lappend clock_pins $pin
    }
    foreach tap_cell $tap_cells {
        set buffer [insert_buffer -load_pins $clock_pins -buffer_cell $tap_cell \
                        -buffer_name interface_tap -net_name interface_clock]
        [sta::sta_to_db_net [get_nets -of_objects [lindex $clock_pins 0]]] setSigType CLOCK
        incr tap_count
        puts "[get_full_name $buffer] ($tap_cell) clocks [llength $clock_pins] registers of $leaf"
    }
}
if {$tap_count != 7} {
    error "interface taps: $tap_count inserted, 7 expected"
}
set_propagated_clock [all_clocks]
