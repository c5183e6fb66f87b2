include = "signoff/saa.limits.toml"
design = "designs/saa_eco.json"

[files]
synth = "build/saa_eco/synth/netlist.v"
odb = "build/saa_eco/6_final.odb"
gds = "build/saa_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saa/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saa/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains 24 to 26 are stitched after global placement"

# The ECO is a patch of the routed base, which keeps its ports, pins and clock
# tree. It adds no flop, so the tree has no new sink.
[frozen]
start = "build/saa/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# Each asynchronous reset reaches only its synchronizers in functional mode.
# Their outputs assert between edges, so a register that the core reset does
# not set reads it only through registers that it does (make reset-check).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "active-low asynchronous inputs, released on the second edge of each clock that they reset but asserted between edges, so at the first edge after the assertion each register that the reset sets may take its reset value or its next one; no register that the core reset does not set reads it, and the register unit decides on registers alone, so an access meeting the reset is acknowledged once with the read data of one edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester changes both resets only while the clocks are stopped"

# Register handshake levels and the core's ready status, each through saa_sync.
# These flops carry the names of the top's wires (request, not
# u_reg_port.request), because synthesis names a flop after its output net
# and flattening keeps the top's name for a net that leaves its module.
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_ready"]
reason = "four-phase request and acknowledge levels between reg_clk and core_clk, and a status level read on reg_clk"

# Address, write data and read data held while the levels cross
[[crossing]]
scheme = "qualified"
from = ["request_write", "request_addr", "request_wdata"]
gated_by = ["u_reg_core.request_sync"]
reason = "held from the rise of the request until the acknowledge returns, and loaded on core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["response_data"]
gated_by = ["u_reg_port.acknowledge_sync"]
reason = "held from before the acknowledge rises until the request falls, and loaded on reg_clk only after the synchronized acknowledge"

# Feed the grid at the bumps of the integration notes (section Power). Each
# 16 um pad feeds the M9 straps of its net that lie wholly under it, at five
# points across the pad. The table below is written by
# scripts/bump_sources.py; run it again after a change to the bump map or
# to the top's M9 straps.
[power]
sources.VDD = [
  ["M9", 13.0, 16.43], ["M9", 13.0, 20.43], ["M9", 13.0, 24.43], ["M9", 13.0, 28.43], ["M9", 13.0, 32.43], ["M9", 19.0, 16.43], ["M9", 19.0, 20.43], ["M9", 19.0, 24.43], ["M9", 19.0, 28.43], ["M9", 19.0, 32.43],
  ["M9", 91.0, 16.43], ["M9", 91.0, 20.43], ["M9", 91.0, 24.43], ["M9", 91.0, 28.43], ["M9", 91.0, 32.43], ["M9", 97.0, 16.43], ["M9", 97.0, 20.43], ["M9", 97.0, 24.43], ["M9", 97.0, 28.43], ["M9", 97.0, 32.43], ["M9", 103.0, 16.43], ["M9", 103.0, 20.43], ["M9", 103.0, 24.43], ["M9", 103.0, 28.43], ["M9", 103.0, 32.43],
  ["M9", 175.0, 16.43], ["M9", 175.0, 20.43], ["M9", 175.0, 24.43], ["M9", 175.0, 28.43], ["M9", 175.0, 32.43], ["M9", 181.0, 16.43], ["M9", 181.0, 20.43], ["M9", 181.0, 24.43], ["M9", 181.0, 28.43], ["M9", 181.0, 32.43],
  ["M9", 55.0, 56.43], ["M9", 55.0, 60.43], ["M9", 55.0, 64.43], ["M9", 55.0, 68.43], ["M9", 55.0, 72.43], ["M9", 61.0, 56.43], ["M9", 61.0, 60.43], ["M9", 61.0, 64.43], ["M9", 61.0, 68.43], ["M9", 61.0, 72.43],
  ["M9", 133.0, 56.43], ["M9", 133.0, 60.43], ["M9", 133.0, 64.43], ["M9", 133.0, 68.43], ["M9", 133.0, 72.43], ["M9", 139.0, 56.43], ["M9", 139.0, 60.43], ["M9", 139.0, 64.43], ["M9", 139.0, 68.43], ["M9", 139.0, 72.43],
  ["M9", 211.0, 56.43], ["M9", 211.0, 60.43], ["M9", 211.0, 64.43], ["M9", 211.0, 68.43], ["M9", 211.0, 72.43], ["M9", 217.0, 56.43], ["M9", 217.0, 60.43], ["M9", 217.0, 64.43], ["M9", 217.0, 68.43], ["M9", 217.0, 72.43], ["M9", 223.0, 56.43], ["M9", 223.0, 60.43], ["M9", 223.0, 64.43], ["M9", 223.0, 68.43], ["M9", 223.0, 72.43],
  ["M9", 13.0, 96.43], ["M9", 13.0, 100.43], ["M9", 13.0, 104.43], ["M9", 13.0, 108.43], ["M9", 13.0, 112.43], ["M9", 19.0, 96.43], ["M9", 19.0, 100.43], ["M9", 19.0, 104.43], ["M9", 19.0, 108.43], ["M9", 19.0, 112.43],
  ["M9", 91.0, 96.43], ["M9", 91.0, 100.43], ["M9", 91.0, 104.43], ["M9", 91.0, 108.43], ["M9", 91.0, 112.43], ["M9", 97.0, 96.43], ["M9", 97.0, 100.43], ["M9", 97.0, 104.43], ["M9", 97.0, 108.43], ["M9", 97.0, 112.43], ["M9", 103.0, 96.43], ["M9", 103.0, 100.43], ["M9", 103.0, 104.43], ["M9", 103.0, 108.43], ["M9", 103.0, 112.43],
  ["M9", 175.0, 96.43], ["M9", 175.0, 100.43], ["M9", 175.0, 104.43], ["M9", 175.0, 108.43], ["M9", 175.0, 112.43], ["M9", 181.0, 96.43], ["M9", 181.0, 100.43], ["M9", 181.0, 104.43], ["M9", 181.0, 108.43], ["M9", 181.0, 112.43],
  ["M9", 55.0, 136.43], ["M9", 55.0, 140.43], ["M9", 55.0, 144.43], ["M9", 55.0, 148.43], ["M9", 55.0, 152.43], ["M9", 61.0, 136.43], ["M9", 61.0, 140.43], ["M9", 61.0, 144.43], ["M9", 61.0, 148.43], ["M9", 61.0, 152.43],
  ["M9", 133.0, 136.43], ["M9", 133.0, 140.43], ["M9", 133.0, 144.43], ["M9", 133.0, 148.43], ["M9", 133.0, 152.43], ["M9", 139.0, 136.43], ["M9", 139.0, 140.43], ["M9", 139.0, 144.43], ["M9", 139.0, 148.43], ["M9", 139.0, 152.43],
  ["M9", 211.0, 136.43], ["M9", 211.0, 140.43], ["M9", 211.0, 144.43], ["M9", 211.0, 148.43], ["M9", 211.0, 152.43], ["M9", 217.0, 136.43], ["M9", 217.0, 140.43], ["M9", 217.0, 144.43], ["M9", 217.0, 148.43], ["M9", 217.0, 152.43], ["M9", 223.0, 136.43], ["M9", 223.0, 140.43], ["M9", 223.0, 144.43], ["M9", 223.0, 148.43], ["M9", 223.0, 152.43],
  ["M9", 13.0, 176.43], ["M9", 13.0, 180.43], ["M9", 13.0, 184.43], ["M9", 13.0, 188.43], ["M9", 13.0, 192.43], ["M9", 19.0, 176.43], ["M9", 19.0, 180.43], ["M9", 19.0, 184.43], ["M9", 19.0, 188.43], ["M9", 19.0, 192.43],
  ["M9", 91.0, 176.43], ["M9", 91.0, 180.43], ["M9", 91.0, 184.43], ["M9", 91.0, 188.43], ["M9", 91.0, 192.43], ["M9", 97.0, 176.43], ["M9", 97.0, 180.43], ["M9", 97.0, 184.43], ["M9", 97.0, 188.43], ["M9", 97.0, 192.43], ["M9", 103.0, 176.43], ["M9", 103.0, 180.43], ["M9", 103.0, 184.43], ["M9", 103.0, 188.43], ["M9", 103.0, 192.43],
  ["M9", 175.0, 176.43], ["M9", 175.0, 180.43], ["M9", 175.0, 184.43], ["M9", 175.0, 188.43], ["M9", 175.0, 192.43], ["M9", 181.0, 176.43], ["M9", 181.0, 180.43], ["M9", 181.0, 184.43], ["M9", 181.0, 188.43], ["M9", 181.0, 192.43],
  ["M9", 55.0, 216.43], ["M9", 55.0, 220.43], ["M9", 55.0, 224.43], ["M9", 55.0, 228.43], ["M9", 55.0, 232.43], ["M9", 61.0, 216.43], ["M9", 61.0, 220.43], ["M9", 61.0, 224.43], ["M9", 61.0, 228.43], ["M9", 61.0, 232.43],
  ["M9", 133.0, 216.43], ["M9", 133.0, 220.43], ["M9", 133.0, 224.43], ["M9", 133.0, 228.43], ["M9", 133.0, 232.43], ["M9", 139.0, 216.43], ["M9", 139.0, 220.43], ["M9", 139.0, 224.43], ["M9", 139.0, 228.43], ["M9", 139.0, 232.43],
  ["M9", 211.0, 216.43], ["M9", 211.0, 220.43], ["M9", 211.0, 224.43], ["M9", 211.0, 228.43], ["M9", 211.0, 232.43], ["M9", 217.0, 216.43], ["M9", 217.0, 220.43], ["M9", 217.0, 224.43], ["M9", 217.0, 228.43], ["M9", 217.0, 232.43], ["M9", 223.0, 216.43], ["M9", 223.0, 220.43], ["M9", 223.0, 224.43], ["M9", 223.0, 228.43], ["M9", 223.0, 232.43],
  ["M9", 13.0, 256.43], ["M9", 13.0, 260.43], ["M9", 13.0, 264.43], ["M9", 13.0, 268.43], ["M9", 13.0, 272.43], ["M9", 19.0, 256.43], ["M9", 19.0, 260.43], ["M9", 19.0, 264.43], ["M9", 19.0, 268.43], ["M9", 19.0, 272.43],
  ["M9", 91.0, 256.43], ["M9", 91.0, 260.43], ["M9", 91.0, 264.43], ["M9", 91.0, 268.43], ["M9", 91.0, 272.43], ["M9", 97.0, 256.43], ["M9", 97.0, 260.43], ["M9", 97.0, 264.43], ["M9", 97.0, 268.43], ["M9", 97.0, 272.43], ["M9", 103.0, 256.43], ["M9", 103.0, 260.43], ["M9", 103.0, 264.43], ["M9", 103.0, 268.43], ["M9", 103.0, 272.43],
  ["M9", 175.0, 256.43], ["M9", 175.0, 260.43], ["M9", 175.0, 264.43], ["M9", 175.0, 268.43], ["M9", 175.0, 272.43], ["M9", 181.0, 256.43], ["M9", 181.0, 260.43], ["M9", 181.0, 264.43], ["M9", 181.0, 268.43], ["M9", 181.0, 272.43],
  ["M9", 55.0, 296.43], ["M9", 55.0, 300.43], ["M9", 55.0, 304.43], ["M9", 55.0, 308.43], ["M9", 55.0, 312.43], ["M9", 61.0, 296.43], ["M9", 61.0, 300.43], ["M9", 61.0, 304.43], ["M9", 61.0, 308.43], ["M9", 61.0, 312.43],
  ["M9", 133.0, 296.43], ["M9", 133.0, 300.43], ["M9", 133.0, 304.43], ["M9", 133.0, 308.43], ["M9", 133.0, 312.43], ["M9", 139.0, 296.43], ["M9", 139.0, 300.43], ["M9", 139.0, 304.43], ["M9", 139.0, 308.43], ["M9", 139.0, 312.43],
  ["M9", 211.0, 296.43], ["M9", 211.0, 300.43], ["M9", 211.0, 304.43], ["M9", 211.0, 308.43], ["M9", 211.0, 312.43], ["M9", 217.0, 296.43], ["M9", 217.0, 300.43], ["M9", 217.0, 304.43], ["M9", 217.0, 308.43], ["M9", 217.0, 312.43], ["M9", 223.0, 296.43], ["M9", 223.0, 300.43], ["M9", 223.0, 304.43], ["M9", 223.0, 308.43], ["M9", 223.0, 312.43]
]
sources.VSS = [
  ["M9", 52.0, 16.43], ["M9", 52.0, 20.43], ["M9", 52.0, 24.43], ["M9", 52.0, 28.43], ["M9", 52.0, 32.43], ["M9", 58.0, 16.43], ["M9", 58.0, 20.43], ["M9", 58.0, 24.43], ["M9", 58.0, 28.43], ["M9", 58.0, 32.43],
  ["M9", 130.0, 16.43], ["M9", 130.0, 20.43], ["M9", 130.0, 24.43], ["M9", 130.0, 28.43], ["M9", 130.0, 32.43], ["M9", 136.0, 16.43], ["M9", 136.0, 20.43], ["M9", 136.0, 24.43], ["M9", 136.0, 28.43], ["M9", 136.0, 32.43], ["M9", 142.0, 16.43], ["M9", 142.0, 20.43], ["M9", 142.0, 24.43], ["M9", 142.0, 28.43], ["M9", 142.0, 32.43],
  ["M9", 214.0, 16.43], ["M9", 214.0, 20.43], ["M9", 214.0, 24.43], ["M9", 214.0, 28.43], ["M9", 214.0, 32.43], ["M9", 220.0, 16.43], ["M9", 220.0, 20.43], ["M9", 220.0, 24.43], ["M9", 220.0, 28.43], ["M9", 220.0, 32.43],
  ["M9", 10.0, 56.43], ["M9", 10.0, 60.43], ["M9", 10.0, 64.43], ["M9", 10.0, 68.43], ["M9", 10.0, 72.43], ["M9", 16.0, 56.43], ["M9", 16.0, 60.43], ["M9", 16.0, 64.43], ["M9", 16.0, 68.43], ["M9", 16.0, 72.43], ["M9", 22.0, 56.43], ["M9", 22.0, 60.43], ["M9", 22.0, 64.43], ["M9", 22.0, 68.43], ["M9", 22.0, 72.43],
  ["M9", 94.0, 56.43], ["M9", 94.0, 60.43], ["M9", 94.0, 64.43], ["M9", 94.0, 68.43], ["M9", 94.0, 72.43], ["M9", 100.0, 56.43], ["M9", 100.0, 60.43], ["M9", 100.0, 64.43], ["M9", 100.0, 68.43], ["M9", 100.0, 72.43],
  ["M9", 172.0, 56.43], ["M9", 172.0, 60.43], ["M9", 172.0, 64.43], ["M9", 172.0, 68.43], ["M9", 172.0, 72.43], ["M9", 178.0, 56.43], ["M9", 178.0, 60.43], ["M9", 178.0, 64.43], ["M9", 178.0, 68.43], ["M9", 178.0, 72.43],
  ["M9", 52.0, 96.43], ["M9", 52.0, 100.43], ["M9", 52.0, 104.43], ["M9", 52.0, 108.43], ["M9", 52.0, 112.43], ["M9", 58.0, 96.43], ["M9", 58.0, 100.43], ["M9", 58.0, 104.43], ["M9", 58.0, 108.43], ["M9", 58.0, 112.43],
  ["M9", 130.0, 96.43], ["M9", 130.0, 100.43], ["M9", 130.0, 104.43], ["M9", 130.0, 108.43], ["M9", 130.0, 112.43], ["M9", 136.0, 96.43], ["M9", 136.0, 100.43], ["M9", 136.0, 104.43], ["M9", 136.0, 108.43], ["M9", 136.0, 112.43], ["M9", 142.0, 96.43], ["M9", 142.0, 100.43], ["M9", 142.0, 104.43], ["M9", 142.0, 108.43], ["M9", 142.0, 112.43],
  ["M9", 214.0, 96.43], ["M9", 214.0, 100.43], ["M9", 214.0, 104.43], ["M9", 214.0, 108.43], ["M9", 214.0, 112.43], ["M9", 220.0, 96.43], ["M9", 220.0, 100.43], ["M9", 220.0, 104.43], ["M9", 220.0, 108.43], ["M9", 220.0, 112.43],
  ["M9", 10.0, 136.43], ["M9", 10.0, 140.43], ["M9", 10.0, 144.43], ["M9", 10.0, 148.43], ["M9", 10.0, 152.43], ["M9", 16.0, 136.43], ["M9", 16.0, 140.43], ["M9", 16.0, 144.43], ["M9", 16.0, 148.43], ["M9", 16.0, 152.43], ["M9", 22.0, 136.43], ["M9", 22.0, 140.43], ["M9", 22.0, 144.43], ["M9", 22.0, 148.43], ["M9", 22.0, 152.43],
  ["M9", 94.0, 136.43], ["M9", 94.0, 140.43], ["M9", 94.0, 144.43], ["M9", 94.0, 148.43], ["M9", 94.0, 152.43], ["M9", 100.0, 136.43], ["M9", 100.0, 140.43], ["M9", 100.0, 144.43], ["M9", 100.0, 148.43], ["M9", 100.0, 152.43],
  ["M9", 172.0, 136.43], ["M9", 172.0, 140.43], ["M9", 172.0, 144.43], ["M9", 172.0, 148.43], ["M9", 172.0, 152.43], ["M9", 178.0, 136.43], ["M9", 178.0, 140.43], ["M9", 178.0, 144.43], ["M9", 178.0, 148.43], ["M9", 178.0, 152.43],
  ["M9", 52.0, 176.43], ["M9", 52.0, 180.43], ["M9", 52.0, 184.43], ["M9", 52.0, 188.43], ["M9", 52.0, 192.43], ["M9", 58.0, 176.43], ["M9", 58.0, 180.43], ["M9", 58.0, 184.43], ["M9", 58.0, 188.43], ["M9", 58.0, 192.43],
  ["M9", 130.0, 176.43], ["M9", 130.0, 180.43], ["M9", 130.0, 184.43], ["M9", 130.0, 188.43], ["M9", 130.0, 192.43], ["M9", 136.0, 176.43], ["M9", 136.0, 180.43], ["M9", 136.0, 184.43], ["M9", 136.0, 188.43], ["M9", 136.0, 192.43], ["M9", 142.0, 176.43], ["M9", 142.0, 180.43], ["M9", 142.0, 184.43], ["M9", 142.0, 188.43], ["M9", 142.0, 192.43],
  ["M9", 214.0, 176.43], ["M9", 214.0, 180.43], ["M9", 214.0, 184.43], ["M9", 214.0, 188.43], ["M9", 214.0, 192.43], ["M9", 220.0, 176.43], ["M9", 220.0, 180.43], ["M9", 220.0, 184.43], ["M9", 220.0, 188.43], ["M9", 220.0, 192.43],
  ["M9", 10.0, 216.43], ["M9", 10.0, 220.43], ["M9", 10.0, 224.43], ["M9", 10.0, 228.43], ["M9", 10.0, 232.43], ["M9", 16.0, 216.43], ["M9", 16.0, 220.43], ["M9", 16.0, 224.43], ["M9", 16.0, 228.43], ["M9", 16.0, 232.43], ["M9", 22.0, 216.43], ["M9", 22.0, 220.43], ["M9", 22.0, 224.43], ["M9", 22.0, 228.43], ["M9", 22.0, 232.43],
  ["M9", 94.0, 216.43], ["M9", 94.0, 220.43], ["M9", 94.0, 224.43], ["M9", 94.0, 228.43], ["M9", 94.0, 232.43], ["M9", 100.0, 216.43], ["M9", 100.0, 220.43], ["M9", 100.0, 224.43], ["M9", 100.0, 228.43], ["M9", 100.0, 232.43],
  ["M9", 172.0, 216.43], ["M9", 172.0, 220.43], ["M9", 172.0, 224.43], ["M9", 172.0, 228.43], ["M9", 172.0, 232.43], ["M9", 178.0, 216.43], ["M9", 178.0, 220.43], ["M9", 178.0, 224.43], ["M9", 178.0, 228.43], ["M9", 178.0, 232.43],
  ["M9", 52.0, 256.43], ["M9", 52.0, 260.43], ["M9", 52.0, 264.43], ["M9", 52.0, 268.43], ["M9", 52.0, 272.43], ["M9", 58.0, 256.43], ["M9", 58.0, 260.43], ["M9", 58.0, 264.43], ["M9", 58.0, 268.43], ["M9", 58.0, 272.43],
  ["M9", 130.0, 256.43], ["M9", 130.0, 260.43], ["M9", 130.0, 264.43], ["M9", 130.0, 268.43], ["M9", 130.0, 272.43], ["M9", 136.0, 256.43], ["M9", 136.0, 260.43], ["M9", 136.0, 264.43], ["M9", 136.0, 268.43], ["M9", 136.0, 272.43], ["M9", 142.0, 256.43], ["M9", 142.0, 260.43], ["M9", 142.0, 264.43], ["M9", 142.0, 268.43], ["M9", 142.0, 272.43],
  ["M9", 214.0, 256.43], ["M9", 214.0, 260.43], ["M9", 214.0, 264.43], ["M9", 214.0, 268.43], ["M9", 214.0, 272.43], ["M9", 220.0, 256.43], ["M9", 220.0, 260.43], ["M9", 220.0, 264.43], ["M9", 220.0, 268.43], ["M9", 220.0, 272.43],
  ["M9", 10.0, 296.43], ["M9", 10.0, 300.43], ["M9", 10.0, 304.43], ["M9", 10.0, 308.43], ["M9", 10.0, 312.43], ["M9", 16.0, 296.43], ["M9", 16.0, 300.43], ["M9", 16.0, 304.43], ["M9", 16.0, 308.43], ["M9", 16.0, 312.43], ["M9", 22.0, 296.43], ["M9", 22.0, 300.43], ["M9", 22.0, 304.43], ["M9", 22.0, 308.43], ["M9", 22.0, 312.43],
  ["M9", 94.0, 296.43], ["M9", 94.0, 300.43], ["M9", 94.0, 304.43], ["M9", 94.0, 308.43], ["M9", 94.0, 312.43], ["M9", 100.0, 296.43], ["M9", 100.0, 300.43], ["M9", 100.0, 304.43], ["M9", 100.0, 308.43], ["M9", 100.0, 312.43],
  ["M9", 172.0, 296.43], ["M9", 172.0, 300.43], ["M9", 172.0, 304.43], ["M9", 172.0, 308.43], ["M9", 172.0, 312.43], ["M9", 178.0, 296.43], ["M9", 178.0, 300.43], ["M9", 178.0, 304.43], ["M9", 178.0, 308.43], ["M9", 178.0, 312.43]
]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# hardened partition, placed from its abstract and one Liberty model per corner
[[macro]]
name = "saa_front"
lef = "build/saa_front/views/saa_front.lef"
gds = "build/saa_front/6_final.gds"
lib = { slow = "build/saa_front/views/saa_front_slow.lib", typical = "build/saa_front/views/saa_front_typical.lib", fast = "build/saa_front/views/saa_front_fast.lib" }

# hardened partition of the bank's ECO, placed from its abstract and one Liberty model per corner
[[macro]]
name = "saa_bank"
lef = "build/saa_bank_eco/views/saa_bank.lef"
gds = "build/saa_bank_eco/6_final.gds"
lib = { slow = "build/saa_bank_eco/views/saa_bank_slow.lib", typical = "build/saa_bank_eco/views/saa_bank_typical.lib", fast = "build/saa_bank_eco/views/saa_bank_fast.lib" }

# outline at RTL freeze, from the start utilization of the frozen netlist
[[goal]]
figure = "die_width_um"
max = 232.20

[[goal]]
figure = "die_height_um"
max = 328.86

# reserved record bits
[[allow]]
what = "constant_output"
names = ["egr_data[224]", "egr_data[225]", "egr_data[226]", "egr_data[227]", "egr_data[228]", "egr_data[229]", "egr_data[23*]", "egr_data[240]", "egr_data[241]", "egr_data[242]"]
reason = "bits 242 to 224 of every egress record are reserved and zero in both the window and the dump format, as the interface states"

# ECO budget
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300
