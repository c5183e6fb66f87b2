# saa_front functional mode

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

# Port timing counts from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# Toggle link and sideband, at the top's budgets plus 50 ps for its west-strip port buffers
set toggle_inputs [get_ports {tgl_valid tgl_flit[*]}]
set sideband_inputs [get_ports {pst_valid pst_data[*]}]
set_input_delay {*}$outside -max 500 $toggle_inputs
set_input_delay {*}$outside -min 0 $toggle_inputs
set_output_delay {*}$outside -max 450 [get_ports tgl_credit]
set_output_delay {*}$outside -min 0 [get_ports tgl_credit]
set_input_delay {*}$outside -max 450 $sideband_inputs
set_input_delay {*}$outside -min 0 $sideband_inputs

# Bank updates and dump credits
set update_outputs [get_ports {upd_valid[*] upd_op[*] upd_addr[*] upd_inc[*]}]
set_output_delay {*}$outside -max 519 $update_outputs
set_output_delay {*}$outside -min 0 $update_outputs
set_input_delay {*}$outside -max 519 [get_ports {dmp_free[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dmp_free[*]}]

# Window totals, which leave the top 649 ps to cross the bank column
set window_outputs [get_ports {win_valid win_close win_excluded win_domain[*] win_total[*]}]
set_output_delay {*}$outside -max 649 $window_outputs
set_output_delay {*}$outside -min 0 $window_outputs
set_input_delay {*}$outside -max 649 [get_ports win_done]
set_input_delay {*}$outside -min 0 [get_ports win_done]

# Configuration requests
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_ready}]
set_input_delay {*}$outside -max 519 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 519 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Synchronized core reset, which keeps 479 ps inside for its fanout
set_input_delay {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan. The top's scan ports take 40% of the period (363 ps), which leaves
# 516 ps inside the top for its wire to the partition's pin and the
# partition's own path. The front's scan pins lie on its north edge beside
# the top's scan ports, so the front keeps 476 ps of them and the top 40 ps,
# where the top's buffer from the front's scan_out[5] to its port took 24 ps;
# the front's chain ends lie anywhere in its 283 um strip, and at 456 ps
# inside its routed scan_out[5] read 15.2 ps short. At 363 ps here, the top
# read scan_out[5] 15.7 ps short (r18).
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 403 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 403 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
