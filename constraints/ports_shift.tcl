source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set shift_budget [expr {0.4 * $shift_period}]

# CORE DOMAIN AND TEST PORTS
# Test mode takes the resets past their synchronizers, so in shift both reset ports are timed like data inputs.
set core_inputs [get_ports {rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast scan_out[*]}]
set_input_delay {*}$core_clock -max $shift_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $shift_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $shift_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
