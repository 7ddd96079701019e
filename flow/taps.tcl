source flow/session.tcl
open_design $::env(FLOW_BUILD)/2_3_pins.odb

# Rows are cut 2 um around each macro for its halo. Each row holds a tap every 25 um, staggered against its neighbours.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 -halo_width_y 2

save_stage 2_4_taps
