source constraints/clocks_shift.tcl

# MODE
# Release 1.2's shift mode: test_mode is static during test and is held high. scan_en is left free, so that its change
# from shift to capture and back is timed from the port to every scan flop's SE pin and every clock gate's test enable
# against the 10 ns tester clock, with the 40% input budget of the other test ports. With scan_en free the mode also
# times the capture paths under the tester clock.
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.tcl
source constraints/ports_shift.tcl
