include = "signoff/saa_front.limits.toml"
design = "designs/saa_front.json"

[files]
synth = "build/saa_front/synth/netlist.v"
odb = "build/saa_front/6_final.odb"
gds = "build/saa_front/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saa_front/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saa_front/shift.sdc"]

# Toggle link and sideband: the top's budgets plus 50 ps for its west-strip port buffers
[[timing.port]]
name = ["tgl_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["pst_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# Updates, dump credits and configuration: 360 ps inside each level
[[timing.port]]
name = ["upd_*", "dmp_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]

# Window totals: 230 ps inside the front, 649 ps in the top
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 0.649]
output_ns = [0.0, 0.649]

# Synchronized core reset from the top: 479 ps inside for its fanout
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

# Scan ports: 476 ps inside the front and 40 ps for the top's wire along the
# north edge, of the 516 ps that the top's 40% scan budget leaves; and every
# port in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.403]
output_ns = [0.0, 0.403]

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

# outline at RTL freeze, from the start utilization of the frozen netlist
[[goal]]
figure = "die_width_um"
max = 36.45

[[goal]]
figure = "die_height_um"
max = 318.06

# reserved flit header bits and unused register data bits
[[allow]]
what = "unread_input"
names = ["tgl_flit[39]", "tgl_flit[4*]", "tgl_flit[5*]", "tgl_flit[60]", "tgl_flit[61]", "tgl_flit[62]", "tgl_flit[63]"]
reason = "bits 63 to 39 of a flit's header are reserved and ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[2*]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "a table write of the front takes its two fields from bits 6 to 0 and 14 to 8 of the write data, and no register of the front has other bits"
