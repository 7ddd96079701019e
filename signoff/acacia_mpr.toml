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

[power]
workload = "test=workload"
