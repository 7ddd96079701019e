source constraints/clocks_shift.tcl

# MODE
# Shift mode holds the scan enable high, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high.
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.tcl
source constraints/ports_shift.tcl
