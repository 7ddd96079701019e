source flow/session.tcl
open_design $::env(FLOW_BUILD)/2_4_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, M8 AND M9
# Supplies use the M1 rails, M8 and M9 only. Each stack from M1 to M9 has one cut a level, so its landing pads block
# few signal tracks on M2 to M7, and no V6 pair stands closer than the deck allows. The M9 straps stand 6 um apart,
# so no rail end beside a macro or the notch lies more than 6 um from a stack: at 12 um the first routed block dropped
# 3.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M8 runs along the rails, so a strap must lie between two rails and clear both stacks. pdngen drops the stack of a
# rail under an M8 strap of either net and then can't repair the channel (PDN-0179). It also drops a stack that comes
# within about 25 nm of a strap of its own net, and the deck wants 40 nm on M8 and 57 nm between V8 cuts. A 0.12 um
# strap centred 0.123 um above the rail of its own net keeps 43 nm to that rail's landing and 67 nm to the other one.
# A narrower strap ends in an edge under 120 nm, which needs 80 nm to a landing beside it (M8.S.5).
# The pitch is 22 rows and the nets lie 11 rows apart, so every strap sits alike against its own rail. The offset
# counts from the core edge to the centre of the first strap, which is VSS.
add_pdn_stripe -grid core -layer M8 -width 0.12 -pitch 5.94 -offset 0.123 -spacing 2.85
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M9} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Every SRAM has its supplies on horizontal M4 stripes across its width. At a same-net pitch of 6 um, at least two
# VDD and two VSS straps on M9 cross each 16.72 um wide SRAM.
define_pdn_grid -macro -name sram -voltage_domains CORE -cells {fakeram_256x64 fakeram_256x128 fakeram7_128x64}
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 1

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn
