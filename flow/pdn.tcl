source flow/session.tcl
open_design $::env(FLOW_BUILD)/2_4_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS TO M9
# Supplies use the M1 rails and M9 only. Each stack from M1 to M9 has one cut a level, so its landing pads block few
# signal tracks on M2 to M7, and no V6 pair stands closer than the deck allows. The straps stand 6 um apart, so no
# rail end beside a macro or the notch lies more than 6 um from a stack: at 12 um the first routed block dropped
# 3.6%. An M8 mesh in a grid of its own shorted against the stacks of the other net, and in this grid pdngen can't
# reach the rails under its straps (PDN-0179), so there is none.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M9} -max_rows 1 -max_columns 1

# SRAMS
# Every SRAM has its supplies on horizontal M4 stripes across its width. At a same-net pitch of 6 um, at least two
# VDD and two VSS straps on M9 cross each 16.72 um wide SRAM.
define_pdn_grid -macro -name sram -voltage_domains CORE -cells {fakeram_256x64 fakeram_256x128 fakeram7_128x64}
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 1

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn
