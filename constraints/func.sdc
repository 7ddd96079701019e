source constraints/clocks_func.tcl

# MODE
# Functional mode holds the scan enable low, so scan flops capture D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low.
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.tcl
source constraints/ports_func.tcl
source constraints/crossings.tcl
source constraints/resets.tcl
