# Bunyonyi-SAA top level (saa): the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                      # twice the top level's own estimate of 10,000 cells

[limits]
ir_drop_pct = 2.5                  # 3% per rail in all, shared as 2.5% top grid and 0.5% partition grid

[routing]
top_layer = "M7"

# Static drop power: the requirements take 2.5 mW per 128x64 counter macro
# and 1.5 mW per 64x64 window macro. The SRAM Liberty already gives each
# macro about 5.9 mW in the workload (its two clock pins at 1.1 GHz), and a
# [power] macro_mw is added to that figure, not put in its place, so none is
# set: the drop is judged at the Liberty's power, above the requirements'
# estimates. Each partition counts at its own run's power.

[timing]
max_delay_ns = 0.909               # a crossing or asynchronous input is bounded by one core_clk period

# Speed grade of 1.1 GHz: 909 ps at SS, which covers the 1.0 GHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outside delays stay in ns at the faster grade, so each inside share loses the whole 91 ps

# toggle link: flit and valid in, credit out
[[timing.port]]
name = ["tgl_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]

# power-state sideband
[[timing.port]]
name = ["pst_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# egress: record and valid out, credit in
[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

# register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, and any port timed in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput: one group per cycle, back-to-back updates to one word included
[[goal]]
figure = "bench_min_groups_per_cycle"
min = 1.0

# trace unit's fixed offset: closing flit to that window's first record
[[goal]]
figure = "bench_max_window_latency_cycles"
max = 14

# outline at RTL freeze: the partitions at their start utilizations, 10.26 um channels and the edge strips
[[goal]]
figure = "die_area_um2"
max = 76361.3
