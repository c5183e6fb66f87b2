include = "signoff/saa_bank.limits.toml"
design = "designs/saa_bank_eco.json"

[files]
synth = "build/saa_bank_eco/synth/netlist.v"
odb = "build/saa_bank_eco/6_final.odb"
gds = "build/saa_bank_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saa_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saa_bank/shift.sdc"]

# Updates and dump credits: 360 ps inside each level
[[timing.port]]
name = ["upd_*", "dmp_free"]
modes = ["func"]
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]

# Dump records and their pops: 400 ps inside the bank, 479 ps in the top's egress
[[timing.port]]
name = ["dmp_valid", "dmp_data*", "dmp_pop"]
modes = ["func"]
input_ns = [0.0, 0.479]
output_ns = [0.0, 0.479]

# Synchronized core reset from the top: 479 ps inside for its fanout
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

# Scan ports, and every port in scan shift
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

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# The ECO is a patch of the routed base, which keeps its ports, pins and clock
# tree. It adds no flop, so the tree has no new sink.
[frozen]
start = "build/saa_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# outline at RTL freeze, from the start utilization of the frozen netlist
[[goal]]
figure = "die_width_um"
max = 154.71

[[goal]]
figure = "die_height_um"
max = 71.82

# ECO budget
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300
