# Bunyonyi-SAA front partition (saa_front): the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # twice the front partition's estimate of 22,000 cells

[limits]
ir_drop_pct = 0.5                  # the partition's share of 3% per rail; the top grid takes 2.5%

[routing]
top_layer = "M6"

# Speed grade of 1.1 GHz: 909 ps at SS, which covers the 1.0 GHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: the frozen netlist's cells at 50% start utilization
[[goal]]
figure = "die_area_um2"
max = 11593.3
