include = "signoff/acacia_mpr.limits.toml"
design = "eco/design_pause.json"

[files]
synth = "build/pause/1_3_synth.v"
odb = "build/pause/6_final.odb"
gds = "build/pause/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Release 1.2's shift mode leaves scan_en free, so that the scan enable is timed against the tester clock.
[[mode]]
name = "shift"
sdc = ["constraints/shift_enable.sdc"]

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis by the flow's own odb stages"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and APB here has no byte strobes"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[51]"]
reason = "bit 51 of the result word is reserved and always 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# CROSSINGS
# Where a chain ends on a pclk register, scan_out meets a clk-timed port. In shift one tester clock drives both.
[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out"]
reason = "scan_out is defined only in shift mode, where clk and pclk come from one tester clock; in the functional mode it is not defined"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "the core reset is released through its own synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stages"]
modes = ["func"]
reason = "the APB reset is released through its own synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_apb_regs.running", "u_apb_regs.ack"]
reason = "request into clk, and acknowledge and the core running flag into pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_*", "u_apb_regs.g_stage[*].stage_word"]
reason = "address, write flag, write data and staging words are held in pclk while the request is high, and clk takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_done", "u_apb_regs.core_rdata"]
reason = "done bit and read data are held in clk while the acknowledge is high, and pclk takes them only after the synchronized acknowledge"

# COVERAGE
[[coverage.exclude]]
module = "mpr_sequencer"
text = ["default: begin"]
reason = "the state register is reset to IDLE and only loaded with its six named codes, so codes 6 and 7 exist only as a power-up value before the first core reset"

[power]
workload = "test=workload"

# RELEASE 1.1 GOALS
# Release 1.2 keeps release 1.1's targets: cell area 3% below release 1.0's 10,232.1 um2 with the spare cells, power 5%
# below its 45.46 mW, standard cells at most 16.76 mW.
[[goal]]
figure = "cell_area_um2"
max = 9925

[[goal]]
figure = "power_mw"
max = 43.2

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.76

# RELEASE 1.2 GOAL
# Only the nets of the change are routed again.
[[goal]]
figure = "nets_rerouted"
max = 200

# FROZEN BASE LAYERS
# Release 1.2 changes the metal layers alone: every cell of release 1.1, fill, tie and spare cells included, keeps its
# master, place and orientation, and the pins and outline stay.
[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2 is a change of function in the metal layers on release 1.1's masks"

# OWN CHECKS ON BAD INPUTS
# Release 1.1's faults, planted in release 1.2's build. The floorplan and placement faults read release 1.1's
# databases, whose base layers release 1.2 keeps.
[[fault]]
name = "template_sram_unmirrored"
build = "openroad -exit -no_init tests/faults/unmirrored_template_sram.tcl"
command = "openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl"
says = "expected MY or R180"
needs = ["build/flow/3_place.odb", "build/flow/platform.tcl"]

[[fault]]
name = "shape_pin_off_notch"
build = "openroad -exit -no_init tests/faults/pin_off_notch.tcl"
command = "openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl"
says = "is not on the notch vertical edge"
needs = ["build/flow/3_place.odb", "build/flow/platform.tcl"]

[[fault]]
name = "supply_stripe_on_m5"
build = "openroad -exit -no_init tests/faults/supply_stripe_m5.tcl"
command = "openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl"
says = "supply shapes on M5"
needs = ["build/flow/3_place.odb", "build/flow/platform.tcl"]

[[fault]]
name = "stage_pattern_unmatched"
build = "tclsh tests/faults/unmatched_stage_pattern.tcl"
command = "openroad -exit -no_init -threads 2 scripts/stage_spread.tcl"
says = "matches no register"
needs = ["build/flow/3_place.odb", "build/flow/platform.tcl"]

[[fault]]
name = "stage_slowed"
build = "openroad -exit -no_init tests/faults/slow_stage.tcl"
command = "openroad -exit -no_init -threads 2 scripts/stage_spread.tcl"
says = "stage spread"
needs = ["build/flow/3_place.odb", "build/flow/platform.tcl"]

[[fault]]
name = "output_valid_reset_removed"
build = "RESET_FAULT_SOURCE=build/pause/rtl bash tests/faults/reset_x_register.sh build/pause/rtl"
command = "bash scripts/reset_xcheck.sh build/pause/rtl"
says = "FAIL output m_axis_tvalid"
needs = []

[[fault]]
name = "scan_crossing_unlocked"
build = "SCAN_DB=build/pause/6_final.odb openroad -exit -no_init tests/faults/scan_crossing_unlocked.tcl"
command = "FLOW_SETTINGS=build/pause/platform.tcl SCAN_DB=build/pause/6_final.odb SPARES_USED=build/pause/spares_used.txt openroad -exit -no_init -threads 2 scripts/check_scan.tcl"
says = "with 0 lockup latches"
needs = ["build/pause/6_final.odb", "build/pause/platform.tcl", "build/pause/spares_used.txt"]

[[fault]]
name = "spare_flop_clocked"
build = "SCAN_DB=build/pause/6_final.odb SPARES_USED=build/pause/spares_used.txt openroad -exit -no_init tests/faults/spare_flop_clocked.tcl"
command = "FLOW_SETTINGS=build/pause/platform.tcl SCAN_DB=build/pause/6_final.odb SPARES_USED=build/pause/spares_used.txt openroad -exit -no_init -threads 2 scripts/check_scan.tcl"
says = "not a tie cell"
needs = ["build/pause/6_final.odb", "build/pause/platform.tcl", "build/pause/spares_used.txt"]

[[fault]]
name = "scan_si_on_own_output"
build = "SCAN_NETLIST=build/pause/6_final.v python3 tests/faults/scan_si_on_own_output.py"
command = "FLOW_SETTINGS=build/pause/platform.tcl SCAN_NETLIST=build/pause/6_final.v SCAN_REFERENCE=build/pause/1_3_synth.v SPARES_USED=build/pause/spares_used.txt scripts/scan_shift.sh"
says = "breaks after"
needs = ["build/pause/6_final.v", "build/pause/1_3_synth.v", "build/pause/platform.tcl"]

[[fault]]
name = "scan_enable_tied_low"
build = "SCAN_NETLIST=build/pause/6_final.v python3 tests/faults/scan_enable_tied_low.py"
command = "FLOW_SETTINGS=build/pause/platform.tcl SCAN_NETLIST=build/pause/6_final.v SCAN_REFERENCE=build/pause/1_3_synth.v SPARES_USED=build/pause/spares_used.txt scripts/scan_shift.sh"
says = "SCAN SHIFT FAIL"
needs = ["build/pause/6_final.v", "build/pause/1_3_synth.v", "build/pause/platform.tcl"]

[[fault]]
name = "capture_gates_inverted"
build = "SCAN_NETLIST=build/pause/6_final.v python3 tests/faults/capture_gates_inverted.py"
command = "FLOW_SETTINGS=build/pause/platform.tcl SCAN_NETLIST=build/pause/6_final.v SCAN_REFERENCE=build/pause/1_3_synth.v SPARES_USED=build/pause/spares_used.txt scripts/scan_shift.sh"
says = "SCAN CAPTURE FAIL"
needs = ["build/pause/6_final.v", "build/pause/1_3_synth.v", "build/pause/platform.tcl"]

[[fault]]
name = "utilization_above_floorplan_limit"
build = "FLOORPLAN_DB=build/flow/2_6_scan.odb openroad -exit -no_init tests/faults/utilization_over.tcl"
command = "FLOORPLAN_DB=build/flow/2_6_scan.odb UTIL_LIMIT=54 FLOORPLAN_CHECKS='outline utilization' openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl"
says = "above 54%"
needs = ["build/flow/2_6_scan.odb", "build/flow/platform.tcl"]

[[fault]]
name = "slvt_share_above_limit"
build = "SLVT_DB=build/pause/6_final.odb openroad -exit -no_init tests/faults/slvt_heavy.tcl"
command = "SLVT_DB=build/pause/6_final.odb openroad -exit -no_init -threads 2 scripts/slvt_share.tcl"
says = "above 35.0%"
needs = ["build/pause/6_final.odb"]

[[fault]]
name = "turnaround_too_long"
build = "TURNAROUND_RTL=build/pause/rtl tclsh tests/faults/slow_turnaround.tcl"
command = "TURNAROUND_RTL=build/pause/rtl TURNAROUND_BUILD=build/pause/turnaround bash scripts/turnaround.sh"
says = "turnaround of 29 cycles above 28"
needs = []

[[fault]]
name = "stage_slowed_routed"
build = "SPREAD_SPEF=build/pause/6_final.spef tclsh tests/faults/slow_stage_wire.tcl"
command = "FLOW_SETTINGS=build/pause/platform.tcl SPREAD_DB=build/pause/6_final.odb SPREAD_SPEF=build/pause/6_final.spef openroad -exit -no_init -threads 2 scripts/stage_spread.tcl"
says = "stage spread"
needs = ["build/pause/6_final.odb", "build/pause/6_final.spef", "build/pause/platform.tcl"]

[[fault]]
name = "signal_wire_on_m8"
build = "FLOORPLAN_DB=build/pause/6_final.odb openroad -exit -no_init tests/faults/signal_wire_m8.tcl"
command = "FLOW_SETTINGS=build/pause/platform.tcl SPARES_USED=build/pause/spares_used.txt FLOORPLAN_DB=build/pause/6_final.odb FLOORPLAN_ROUTED=1 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl"
says = "on M8 outside M2 to M7"
needs = ["build/pause/6_final.odb", "build/pause/platform.tcl", "build/pause/spares_used.txt"]

[[fault]]
name = "signal_patch_on_m1"
build = "FLOORPLAN_DB=build/pause/6_final.odb openroad -exit -no_init tests/faults/signal_patch_m1.tcl"
command = "FLOW_SETTINGS=build/pause/platform.tcl SPARES_USED=build/pause/spares_used.txt FLOORPLAN_DB=build/pause/6_final.odb FLOORPLAN_ROUTED=1 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl"
says = "on M1 outside M2 to M7"
needs = ["build/pause/6_final.odb", "build/pause/platform.tcl", "build/pause/spares_used.txt"]

[[fault]]
name = "views_lef_pin_removed"
build = "VIEWS_DIR=build/pause/views python3 tests/faults/views_lef_pin_removed.py"
command = "VIEWS_DIR=build/pause/views VIEWS_SHIFT_SCAN_EN=free python3 scripts/check_views.py"
says = "LEF has no pin s_axis_tdata[0]"
needs = ["build/pause/views/acacia_mpr.gds", "build/pause/views/acacia_mpr.lef", "build/pause/views/acacia_mpr.v",
         "build/pause/views/acacia_mpr.spef", "build/pause/views/acacia_mpr_func.sdc",
         "build/pause/views/acacia_mpr_shift.sdc", "build/pause/views/acacia_mpr_slow.lib",
         "build/pause/views/acacia_mpr_typical.lib", "build/pause/views/acacia_mpr_fast.lib"]

[[fault]]
name = "views_lef_overlap_removed"
build = "VIEWS_DIR=build/pause/views python3 tests/faults/views_lef_overlap_removed.py"
command = "VIEWS_DIR=build/pause/views VIEWS_SHIFT_SCAN_EN=free python3 scripts/check_views.py"
says = "LEF has no OVERLAP shape"
needs = ["build/pause/views/acacia_mpr.gds", "build/pause/views/acacia_mpr.lef", "build/pause/views/acacia_mpr.v",
         "build/pause/views/acacia_mpr.spef", "build/pause/views/acacia_mpr_func.sdc",
         "build/pause/views/acacia_mpr_shift.sdc", "build/pause/views/acacia_mpr_slow.lib",
         "build/pause/views/acacia_mpr_typical.lib", "build/pause/views/acacia_mpr_fast.lib"]

[[fault]]
name = "views_shift_sdc_removed"
build = "VIEWS_DIR=build/pause/views python3 tests/faults/views_file_removed.py acacia_mpr_shift.sdc"
command = "VIEWS_DIR=build/pause/views VIEWS_SHIFT_SCAN_EN=free python3 scripts/check_views.py"
says = "acacia_mpr_shift.sdc not found"
needs = ["build/pause/views/acacia_mpr.gds", "build/pause/views/acacia_mpr.lef", "build/pause/views/acacia_mpr.v",
         "build/pause/views/acacia_mpr.spef", "build/pause/views/acacia_mpr_func.sdc",
         "build/pause/views/acacia_mpr_shift.sdc", "build/pause/views/acacia_mpr_slow.lib",
         "build/pause/views/acacia_mpr_typical.lib", "build/pause/views/acacia_mpr_fast.lib"]

[[fault]]
name = "views_shift_scan_en_held"
build = "VIEWS_DIR=build/pause/views python3 tests/faults/views_shift_scan_en_held.py"
command = "VIEWS_DIR=build/pause/views VIEWS_SHIFT_SCAN_EN=free python3 scripts/check_views.py"
says = "so it leaves scan_en untimed"
needs = ["build/pause/views/acacia_mpr.gds", "build/pause/views/acacia_mpr.lef", "build/pause/views/acacia_mpr.v",
         "build/pause/views/acacia_mpr.spef", "build/pause/views/acacia_mpr_func.sdc",
         "build/pause/views/acacia_mpr_shift.sdc", "build/pause/views/acacia_mpr_slow.lib",
         "build/pause/views/acacia_mpr_typical.lib", "build/pause/views/acacia_mpr_fast.lib"]

[[fault]]
name = "views_gds_removed"
build = "VIEWS_DIR=build/pause/views python3 tests/faults/views_file_removed.py acacia_mpr.gds"
command = "VIEWS_DIR=build/pause/views VIEWS_SHIFT_SCAN_EN=free python3 scripts/check_views.py"
says = "acacia_mpr.gds not found"
needs = ["build/pause/views/acacia_mpr.gds", "build/pause/views/acacia_mpr.lef", "build/pause/views/acacia_mpr.v",
         "build/pause/views/acacia_mpr.spef", "build/pause/views/acacia_mpr_func.sdc",
         "build/pause/views/acacia_mpr_shift.sdc", "build/pause/views/acacia_mpr_slow.lib",
         "build/pause/views/acacia_mpr_typical.lib", "build/pause/views/acacia_mpr_fast.lib"]

[[fault]]
name = "pclk_net_removed"
build = "CLOCK_DB=build/pause/6_final.odb openroad -exit -no_init tests/faults/pclk_net_removed.tcl"
command = "FLOW_SETTINGS=build/pause/platform.tcl CLOCK_DB=build/pause/6_final.odb openroad -exit -no_init -threads 2 scripts/clock_report.tcl"
says = "no clock net pclk"
needs = ["build/pause/6_final.odb", "build/pause/platform.tcl", "build/pause/spares_used.txt"]

[[fault]]
name = "hold_cells_over_target"
build = "CLOCK_DB=build/pause/6_final.odb openroad -exit -no_init tests/faults/hold_cells_added.tcl"
command = "FLOW_SETTINGS=build/pause/platform.tcl CLOCK_DB=build/pause/6_final.odb CLOCK_HOLD_TARGET='2500 200' openroad -exit -no_init -threads 2 scripts/clock_report.tcl"
says = "target at most 2500 cells"
needs = ["build/pause/6_final.odb", "build/pause/platform.tcl", "build/pause/spares_used.txt"]

[[fault]]
name = "view_insertion_moved"
build = "VIEWS_DIR=build/pause/views python3 tests/faults/view_insertion_moved.py"
command = "VIEWS_DIR=build/pause/views INTERFACE_REPORTS=build/pause/reports python3 scripts/check_interface.py"
says = "moved more than 10 ps: clk max insertion at FF"
needs = ["build/pause/views/acacia_mpr_slow.lib", "build/pause/views/acacia_mpr_typical.lib",
         "build/pause/views/acacia_mpr_fast.lib", "build/pause/reports/clock_latency_slow.rpt",
         "build/pause/reports/clock_latency_fast.rpt"]

[[fault]]
name = "pclk_net_removed_latency"
build = "CLOCK_DB=build/pause/6_final.odb openroad -exit -no_init tests/faults/pclk_net_removed.tcl"
command = "FLOW_SETTINGS=build/pause/platform.tcl CLOCK_DB=build/pause/6_final.odb CLOCK_CORNER=fast CLOCK_SPEF=build/pause/6_final.spef openroad -exit -no_init -threads 2 scripts/clock_report.tcl"
says = "no clock net pclk"
needs = ["build/pause/6_final.odb", "build/pause/6_final.spef", "build/pause/platform.tcl"]

[[fault]]
name = "mutant_proof_on_stuck_condition"
build = "cp tests/mutants/read_active_stuck.patch tests/mutants/read_active_reduction.patch"
command = "python3 scripts/mutant_equiv.py tests/mutants/read_active_reduction.patch"
says = "NOT EQUIVALENT"
needs = []

[[fault]]
name = "base_layer_shape_added"
build = "python3 tests/faults/gds_shape_added.py 11/0 build/pause/6_final.gds build/pause/6_final.gds"
command = "python3 scripts/gds_xor.py build/flow/6_final.gds build/pause/6_final.gds"
says = "base layers differ"
needs = ["build/flow/6_final.gds", "build/pause/6_final.gds"]

# PAUSE MUTANTS
# Each one-bit mutant of an expression that release 1.2 adds or changes, which the mutant draw seldom reaches.
[[fault]]
patch = "tests/faults/pause_pause_next_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_pause_next_select_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_pause_next_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_pause_next_data_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_pause_next_hold_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_paused_or.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_paused_open_not_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_paused_open_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_paused_pause_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ctrl_read_pause_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ctrl_read_bit2_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_status_paused_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_status_bit3_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_status_paused_is_pause.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_pause_reset_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_pause_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_pause_write_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_pause_write_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_pause_write_enable_stuck.patch"
fails = "bench"

# INPUT QUEUE
[[fault]]
patch = "tests/faults/pause_packet_open_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_packet_open_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_packet_open_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_packet_open_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_packet_and_or.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_half_rate_or.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_half_rate_not_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_half_rate_pause_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_half_rate_pause_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_half_rate_ready_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_half_rate_ready_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_idle_pause_not_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_idle_pause_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_idle_pause_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_ready_idle_and_or.patch"
fails = "bench"

[[retimed]]
registers = ["u_scale_subtract.update_residual_q*"]
reason = "synthesis stores the unpacked array update_residual_q (eight taps of 13 bits) as two 52-bit words, so its bits carry other names in the netlist"
