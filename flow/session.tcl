# The platform lists come from ORFS for this configuration, so libraries and LEFs match synthesis.
source $::env(FLOW_BUILD)/platform.tcl
source $::env(PLATFORM_TCL)

proc open_design {input} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }

    if {[file extension $input] eq ".v"} {
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
        read_verilog $input
        link_design $::env(DESIGN_NAME)
    } else {
        read_db $input
    }

    read_sdc constraints/flow.sdc
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
    write_db $::env(FLOW_BUILD)/$name.odb
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
