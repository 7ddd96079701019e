source constraints/clocks_func.tcl

# MODE
# As in the functional mode, the scan enable and test_mode are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# The clock ports get no driving cell here, unlike in the functional mode. write_timing_model counts that cell's
# delay into every arc of the timing view, and the top drives the clocks with its own tree. On the data inputs the
# cell sets only the slew at the port, and its delay stays out of the setup and hold arcs.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source constraints/ports_func.tcl
source constraints/crossings.tcl
source constraints/resets.tcl
