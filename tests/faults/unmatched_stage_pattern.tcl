# Deliberate test bug: the first register pattern of the stage table becomes one that matches no register.
set path doc/plan.rst
if {[info exists ::env(STAGE_TABLE)] && $::env(STAGE_TABLE) ne ""} {
    set path $::env(STAGE_TABLE)
}
set channel [open $path]
set text [read $channel]
close $channel

if {![regexp -indices -line {^Pipeline stages\s*$} $text heading]} {
    error "no Pipeline stages section in $path"
}
if {![regexp -indices -line -start [lindex $heading 1] {^(=+(\s+=+)+|\.\. list-table::.*)$} $text table]} {
    error "no table in the Pipeline stages section of $path"
}
if {![regexp -indices -start [lindex $table 1] {``([^`]*/[^`]*)``} $text -> pattern]} {
    error "no register pattern in the Pipeline stages section of $path"
}
lassign $pattern first last
set length [expr {$last - $first + 1}]
set text [string replace $text $first $last "[string repeat z [expr {$length - 1}]]*"]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
