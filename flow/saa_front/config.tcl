# saa_front flow settings

# views
set macro_lefs {}
set macro_libs {}
set macro_gds {}

# floorplan
# The front is a strip as tall as the bank column, so only its width follows
# from the synthesized area.
set core_utilization 0.50
# the core width of the outline at RTL freeze (the specification's Outline
# at RTL freeze), which the floorplan holds
set frozen_core_width 35.370
set core_margin 0.54
set die_height $column_height
set macro_halo {0 0}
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
# The front's global-route repair aims at 25 ps, as the bank's does: at
# 10 ps it reached +8.9 ps and its extracted layout read -17.5 ps, with the
# F2 prefix count 9.3 ps short after two repair rounds (r18).

# routing
# The global router keeps half of M2 and 30% of M3 back for pin access, and
# little of the upper layers, so that the front's north-south slot buses
# move up to M5 and its horizontal wires to M4 and M6. With 25% on every
# layer the front overflowed on M3 and M5 at global route, and at 10% there
# its detailed routing began with 33,000 violations, most of them on M2.
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustments {M2 0.50 M3 0.30 M4 0.15 M5 0.05 M6 0.10}

# Bound repaired wires to 100 um. A scan chain's head runs up to 300 um from
# its port on the north edge, and on M2 and M3 one BUFx24 gave it 1.3 ns of
# slew at global route.
set max_wire_length 100

# Assign layers with their resistance in view. The queue's entry enables run
# the strip's height to their gates, and on M3 one such net took 365 ps at
# global route.
set global_route_options {-resistance_aware}

# Pad each combinational cell by a site on both sides in detailed placement.
# The router's first passes left 9,000 violations on M2 and M3, most where
# the popcounts pack 23 pins/um2 at 47% utilization (y = 60 to 180 um).
set detail_padding_sites 1

# Scale the wire capacitance of routed estimates by 1.2. The extraction of
# the routed front gave a median of 1.18 times the global route's estimate
# on nets over 5 fF, where the popcounts pack the wires tightly, and its
# setup fell from +0.7 ps at global route to -140 ps. The bank's extraction
# reads 0.9 times its estimate, so the bank keeps the kit's values.
set wire_capacitance_scale 1.2
