# saa functional mode

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk reg_clk}]

# Hold scan off, because both test pins must be 0 in functional operation
set_case_analysis 0 [get_ports scan_mode]
# Hold scan shift off, so that capture paths through the scan flops are timed
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# Widen the window SRAMs to 10%, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port timing counts from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Toggle link
set toggle_inputs [get_ports {tgl_valid tgl_flit[*]}]
set_input_delay {*}$core_outside -max 450 $toggle_inputs
set_input_delay {*}$core_outside -min 0 $toggle_inputs
set_output_delay {*}$core_outside -max 400 [get_ports tgl_credit]
set_output_delay {*}$core_outside -min 0 [get_ports tgl_credit]

# Power-state sideband
set sideband_inputs [get_ports {pst_valid pst_data[*]}]
set_input_delay {*}$core_outside -max 400 $sideband_inputs
set_input_delay {*}$core_outside -min 0 $sideband_inputs

# Egress
set egress_outputs [get_ports {egr_valid egr_data[*]}]
set_output_delay {*}$core_outside -max 550 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 500 [get_ports egr_credit]
set_input_delay {*}$core_outside -min 0 [get_ports egr_credit]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan, at 40% of the period of each chain's clock (chain 26 is on reg_clk)
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 363 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 363 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[26]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[26]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[26]}]

# Bound the asynchronous resets to one core_clk period on the way to their synchronizers, without a hold check
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Bound the request, acknowledge and held data crossings between the two asynchronous clocks to one core_clk period
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Drop hold between the asynchronous clocks, since the receiving synchronizer or the handshake covers it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
