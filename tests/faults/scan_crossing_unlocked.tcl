# Deliberate test bug: the two flops on either side of a lockup latch trade places, so the chain crosses clocks twice without a latch.
set db_file build/flow/6_final.odb
if {[info exists ::env(SCAN_DB)] && $::env(SCAN_DB) ne ""} {
    set db_file $::env(SCAN_DB)
}
source scripts/scan_chains.tcl
read_db $db_file
set block [ord::get_db_block]

# Stages before, at and after the first lockup latch: P A L B C becomes P B L A C.
set found 0
foreach chain [scan_chains $block] {
    set stages [lsearch -all -inline -exact -index 2 -not [dict get $chain elements] buffer]
    set latch [lsearch -exact -index 2 $stages lockup]
    if {$latch >= 2 && $latch + 2 < [llength $stages]} {
        set found 1
        break
    }
}
if {!$found} {
    error "no lockup latch with two flops on either side in $db_file"
}
set before [$block findInst [lindex $stages $latch-1 0]]
set lockup [$block findInst [lindex $stages $latch 0]]
set after [$block findInst [lindex $stages $latch+1 0]]
set next [$block findInst [lindex $stages $latch+2 0]]
foreach inst [list $before $after $next] {
    if {[lindex [lsearch -inline -exact -index 0 $stages [$inst getName]] 2] ne "flop"} {
        error "[$inst getName] beside the lockup latch is no scan flop"
    }
}

proc swap_nets {first second} {
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
}
swap_nets [$before findITerm SI] [$after findITerm SI]
swap_nets [$lockup findITerm D] [$next findITerm SI]
puts "swapped [$before getName] and [$after getName] around [$lockup getName]"

write_db $db_file
