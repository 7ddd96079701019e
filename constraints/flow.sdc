source constraints/clocks_func.tcl

# scan_en and test_mode are left free here, unlike in the functional mode file, so that placement and repair also time the shift paths and fix their hold.

source constraints/environment.tcl
source constraints/ports_func.tcl
source constraints/crossings.tcl
source constraints/resets.tcl
