# Bunyonyi-SAA bank partition (saa_bank): the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                      # twice the bank partition's estimate of 18,000 cells

[limits]
ir_drop_pct = 0.5                  # the partition's share of 3% per rail; the top grid takes 2.5%

[routing]
top_layer = "M6"

# Static drop power: the requirements take 2.5 mW per 128x64 counter macro.
# The SRAM Liberty already gives each counter macro about 5.9 mW in the
# workload (its two clock pins at 1.1 GHz), and a [power] macro_mw is added to
# that figure, not put in its place, so none is set: the drop is judged at
# the Liberty's power, above the requirements' estimate.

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

# outline at RTL freeze: the frozen netlist's cells and ten counter macros at 46% start utilization
[[goal]]
figure = "die_area_um2"
max = 11111.3
