# saa_bank functional mode

# Clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Hold scan shift off, because scan_en must be 0 in functional operation
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# Widen the counter SRAMs to 10%, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port timing counts from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# Updates from the front
set update_inputs [get_ports {upd_valid upd_op[*] upd_addr[*] upd_inc[*]}]
set_input_delay {*}$outside -max 519 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max 519 [get_ports dmp_free]
set_output_delay {*}$outside -min 0 [get_ports dmp_free]

# Dump records to the top's egress, with 40 ps more inside the bank, where
# the dump registers spread along the SRAM pairs
set dump_outputs [get_ports {dmp_valid dmp_data[*]}]
set_output_delay {*}$outside -max 479 $dump_outputs
set_output_delay {*}$outside -min 0 $dump_outputs
set_input_delay {*}$outside -max 479 [get_ports dmp_pop]
set_input_delay {*}$outside -min 0 [get_ports dmp_pop]

# Synchronized core reset, which keeps 479 ps inside for its fanout
set_input_delay {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan, at 40% of the 909 ps period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 363 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 363 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
