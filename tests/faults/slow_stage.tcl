# Deliberate test bug: 200 inverters in front of one register of the first datapath stage make that stage the slowest.
set db_file build/flow/3_place.odb
if {[info exists ::env(SPREAD_DB)] && $::env(SPREAD_DB) ne ""} {
    set db_file $::env(SPREAD_DB)
}
set table_file doc/plan.rst
if {[info exists ::env(STAGE_TABLE)] && $::env(STAGE_TABLE) ne ""} {
    set table_file $::env(STAGE_TABLE)
}
source scripts/stage_table.tcl
read_db $db_file

set block [ord::get_db_block]
set patterns {}
foreach stage [read_stage_table $table_file] {
    lassign $stage name datapath stage_patterns
    if {$datapath} {
        set patterns $stage_patterns
        break
    }
}

set register NULL
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
        if {[string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $inst_name]} {
            set register $inst
        }
    }
    if {$register ne "NULL"} break
}
if {$register eq "NULL"} {
    error "no register of stage '$name' in $db_file"
}

set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set data_pin [$register findITerm D]
set net [$data_pin getNet]
$data_pin disconnect
lassign [$register getLocation] x y
for {set i 0} {$i < 200} {incr i} {
    set inst [odb::dbInst_create $block $inverter slow_stage_inv_$i]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block slow_stage_net_$i]
    [$inst findITerm Y] connect $net
}
$data_pin connect $net
puts "200 inverters ahead of [$register getName]/D"
write_db $db_file
