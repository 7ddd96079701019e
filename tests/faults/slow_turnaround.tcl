# Deliberate test bug: the sequencer waits seven cycles longer before the next scan, so a turnaround takes 29 cycles.
set path rtl/mpr_sequencer.sv
if {[info exists ::env(TURNAROUND_RTL)] && $::env(TURNAROUND_RTL) ne ""} {
    set path $::env(TURNAROUND_RTL)/mpr_sequencer.sv
}
set channel [open $path]
set text [read $channel]
close $channel

set edits {
    {logic [3:0]  turn_count;}          {logic [4:0]  turn_count;}
    {turn_count == 4'(SCAN_WAIT - 1)}   {turn_count == 5'(SCAN_WAIT + 6)}
    {turn_count + 4'd1}                 {turn_count + 5'd1}
}
foreach {old new} $edits {
    set first [string first $old $text]
    if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
        error "'$old' is not found exactly once in $path"
    }
    set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
}

set channel [open $path w]
puts -nonewline $channel $text
close $channel
