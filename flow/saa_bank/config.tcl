# saa_bank flow settings

# views
# The SRAM has a typical view only, which stands at every corner; the SDC
# derates it by 10%.
set sram_lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set macro_lefs [dict create fakeregfile_128x64 $platform_dir/lef/fakeregfile_128x64.lef]
set macro_libs [dict create fakeregfile_128x64 \
  [dict create slow $sram_lib typical $sram_lib fast $sram_lib]]
set macro_gds {}

# floorplan
# The bank's height is fixed by the column, so only its width follows from the
# synthesized area, the ten SRAMs and the hold buffers that every SRAM input
# driven by logic will need.
set core_utilization 0.46
set core_margin 0.54
set die_height $bank_height
set macro_halo [list $sram_halo_x $sram_halo_y]
set sram_pair_channel 12.0
set hold_buffers_per_input 5
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5

# placement
# The kit's own tap spacing keeps every cell well inside the 30 um tap rule.
set tap_distance 25
set place_density 0.62

# clock tree and repair
# Hold is repaired with 5 ps to spare, because a partition's hold reads 4 to
# 6 ps worse in flat timing than alone. With 10 ps, nearly every scan hop
# (a QN of about 18 ps at FF against 10 ps of uncertainty and the SI hold)
# took a buffer.
set min_clock_layer M4
set hold_margin 5
# Setup is repaired with margin before routing, because at 909 ps the tree
# took up to 61 ps of setup from the placed loop paths of the bank before its
# repair, and routing and extraction took about 20 ps more in release 1.1.
set setup_margins {place 25 cts 20 route 25}
# The bank's loop reads 6 to 8 ps lower in the sign-off than in the flow's
# extraction, and the detailed route moved it from +10.5 ps at global route
# to +3.0 ps once, and to +41.1 ps another time (r18), so the global-route
# repair aims at 25 ps here.

# routing
# The global router keeps half of M2 and 30% of M3 back for pin access, and
# little of the upper layers, so that the front's north-south slot buses
# move up to M5 and its horizontal wires to M4 and M6. With 25% on every
# layer the front overflowed on M3 and M5 at global route, and at 10% there
# its detailed routing began with 33,000 violations, most of them on M2.
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustments {M2 0.50 M3 0.30 M4 0.15 M5 0.05 M6 0.10}
