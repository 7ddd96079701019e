source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# SHAPE INPUT
set shape_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$core_clock -max 340.0 $shape_inputs
set_input_delay {*}$core_clock -min 0.0 $shape_inputs
set_output_delay {*}$core_clock -max 340.0 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# RESULT OUTPUT
set result_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay {*}$core_clock -max 490.0 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 490.0 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4500.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# TEST PORTS
set test_budget [expr {0.4 * $clk_period}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
