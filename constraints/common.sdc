# CLOCK MARGINS
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set cfg_ports [at_mean_arrival cfg_clk]

# ADC SAMPLES
set adc_inputs [get_ports {adc_data[*] adc_valid adc_shot_start}]
set_input_delay {*}$clk_ports -max 2.9 $adc_inputs
set_input_delay {*}$clk_ports -min 0.0 $adc_inputs

# THROUGH BUS
set_input_delay {*}$clk_ports -max 3.2 [get_ports {ir_in_data[*]}]
set_input_delay {*}$clk_ports -min 0.0 [get_ports {ir_in_data[*]}]
set_output_delay {*}$clk_ports -max 3.2 [get_ports {ir_out_data[*]}]
set_output_delay {*}$clk_ports -min 0.0 [get_ports {ir_out_data[*]}]

# OUTPUT STREAM
set_input_delay {*}$clk_ports -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$clk_ports -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_ports -max 3.6 $stream_outputs
set_output_delay {*}$clk_ports -min 0.0 $stream_outputs

# AXI4-LITE
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_ports -max 7.1 $axil_inputs
set_input_delay {*}$cfg_ports -min 0.0 $axil_inputs
set_output_delay {*}$cfg_ports -max 7.1 $axil_outputs
set_output_delay {*}$cfg_ports -min 0.0 $axil_outputs

# SCAN CHAINS
# Chains 0 to 6 shift on clk and chain 7 on cfg_clk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_ports -max 2.0 $clk_scan_in
set_input_delay {*}$clk_ports -min 0.0 $clk_scan_in
set_output_delay {*}$clk_ports -max 2.0 $clk_scan_out
set_output_delay {*}$clk_ports -min 0.0 $clk_scan_out
set_input_delay {*}$cfg_ports -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_ports -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_ports -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and cfg_rst_n come from outside at any time. Each reaches only the first stage of its
# two-flop synchronizer, so the path gets a fixed bound that keeps that stage near the pin
# and no hold check.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
