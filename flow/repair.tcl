# Hold repair of the tree, global-route and ECO stages.

# HOLD CELLS
# repair_timing names its hold buffers hold<N>, inside the module of the net it repairs. Each repairing stage renames
# its own to hold_<stage>_<N> in the same module, so that
# the final layout tells which step inserted each hold cell.
proc name_hold_cells {step} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(.*/)?hold([0-9]+)$} [$inst getName] -> scope number]} {
            if {![$inst rename "${scope}hold_${step}_$number"]} {
                error "cannot rename [$inst getName] to ${scope}hold_${step}_$number"
            }
            incr count
        }
    }
    puts "hold cells inserted by $step: $count"
}

# Hold is repaired in three passes. The first repairs every path inside the block with the kit's hold cell
# HB2xp67, free only for this pass: the platform's don't-use pattern *xp* bars the weak cells, which would slow any
# other repair. HB2xp67 gives 16 ps at FF in a BUFx2's area (0.073 um2; BUFx2 about 12 ps), and most hold misses
# inside the block are a few ps, so one cell mends them. repair_timing takes the hold cell of the most delay for its
# area among those allowed: with all four free it took HB4xp67 (30 ps in 0.102 um2) everywhere, with HB1xp67 alone
# (10 ps in 0.058 um2) it needed 1,910 cells at the tree stage where HB2xp67 needs 1,647, for 1,476 endpoints. The
# second and third passes repair the input and the output port paths with the flow's own buffers at release 1.0's
# margin, so that the hold cells do not move the setup and hold arcs that the SoC reads; each pass leaves the other
# paths out by exceptions that it takes off again. The passes have their own margins, since the hold stage after the
# ECO mends paths inside the block but skips the ports.
proc repair_hold {margin port_margin args} {
    set hold_cells {HB2xp67_ASAP7_75t_L}
    set inputs [lmap port [all_inputs] {
        expr {[get_full_name $port] in {clk pclk} ? [continue] : $port}
    }]
    set outputs [all_outputs]
    set registers [all_registers]

    # Paths inside the block, with the hold cells.
    set_false_path -hold -from $inputs
    set_false_path -hold -to $outputs
    unset_dont_use $hold_cells
    set failed [catch {repair_timing -hold -hold_margin $margin {*}$args} message options]
    set_dont_use $hold_cells
    unset_path_exceptions -hold -from $inputs
    unset_path_exceptions -hold -to $outputs
    if {$failed} {
        return -options $options $message
    }

    # Input port paths, then output port paths, with the flow's buffers. Each pass leaves out the paths of the others
    # by one list of start or end points (an exception from the registers to the registers took 33 GB).
    foreach {kind points} [list -from $registers -to $registers] {
        set_false_path -hold $kind $points
        set failed [catch {repair_timing -hold -hold_margin $port_margin {*}$args} message options]
        unset_path_exceptions -hold $kind $points
        if {$failed} {
            return -options $options $message
        }
    }
}
