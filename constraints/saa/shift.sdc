# saa scan shift mode

# Clocks, both from the tester at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk reg_clk}]

# Hold scan mode on, so that the resets bypass their synchronizers. scan_en is left free to time shift and capture.
set_case_analysis 1 [get_ports scan_mode]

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

# Ports of core_clk, at 40% of the period
set core_inputs {tgl_valid tgl_flit[*] pst_valid pst_data[*] egr_credit scan_en scan_mode}
set core_outputs {tgl_credit egr_valid egr_data[*]}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_outputs]

# Ports of reg_clk, at 40% of the period
set reg_inputs {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[26]}
set reg_outputs {reg_ack reg_rdata[*] scan_out[26]}
set_input_delay {*}$reg_outside -max 4000 [get_ports $reg_inputs]
set_input_delay {*}$reg_outside -min 0 [get_ports $reg_inputs]
set_output_delay {*}$reg_outside -max 4000 [get_ports $reg_outputs]
set_output_delay {*}$reg_outside -min 0 [get_ports $reg_outputs]

# Resets
# The tester asserts and releases core_rst_n and reg_rst_n only while both
# clocks are stopped, so they stay asynchronous inputs in this mode. Bound
# them to one core_clk period through the synchronizer bypass, with no hold
# or removal check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Crossings between the clocks
# No chain crosses between core_clk and reg_clk, and the tester pulses only
# one of the two clocks in a capture cycle, so a crossing is never launched
# and captured by one tester edge. Bound the request, acknowledge and held
# data crossings to one core_clk period as in functional mode. The bound
# starts at the registers, so that scan_en, one tester waveform timed against
# core_clk, keeps its ordinary check at the shift enables of chain 26.
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks reg_clk]
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks core_clk]
# Drop hold between the registers of the two clocks, since a shift never crosses them and a capture pulses one clock only
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks core_clk]
