include = "signoff/acacia_mpr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# COVERAGE
[[coverage.exclude]]
module = "mpr_sequencer"
text = ["default: begin"]
reason = "the state register is reset to IDLE and only loaded with its six named codes, so codes 6 and 7 exist only as a power-up value before the first core reset"

[power]
workload = "test=workload"

# OWN CHECKS ON BAD INPUTS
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
build = "bash tests/faults/reset_x_register.sh rtl"
command = "bash scripts/reset_xcheck.sh"
says = "FAIL output m_axis_tvalid"
needs = []
