# saa flow settings

# views
# The partitions come from their own routed runs as an abstract, one Liberty
# model per corner and their GDS. PARTITION_VIEWS=abstract takes the
# abstracts of their placed runs instead, for an early look at the top.
# The window SRAM has a typical view only, which stands at every corner; the
# SDC derates it by 10%.
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "views"}]
set window_lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib
set macro_lefs [dict create fakeregfile_64x64 $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [dict create \
  fakeregfile_64x64 [dict create slow $window_lib typical $window_lib fast $window_lib]]
# PARTITION_BUILD_<partition> names another build of a partition, such as the
# bank's ECO build for the top's ECO.
set macro_gds {}
foreach partition {saa_front saa_bank} {
  set partition_build build/$partition
  if {[info exists ::env(PARTITION_BUILD_$partition)]} {
    set partition_build $::env(PARTITION_BUILD_$partition)
  }
  dict set macro_lefs $partition $partition_build/$partition_views/$partition.lef
  foreach corner {slow typical fast} {
    dict set macro_libs $partition $corner $partition_build/$partition_views/${partition}_$corner.lib
  }
  dict set macro_gds $partition $partition_build/6_final.gds
}

# floorplan
# The top has no start utilization of its own, because its strips and
# channels follow from the partitions. The east strip is sized for the window
# SRAMs and the top's cells at the strip utilization.
set core_utilization ""
set east_strip_utilization 0.50
# The die is held to the outline at RTL freeze (specification, Floorplan and
# Outline at RTL freeze), 232.20 um wide; its height follows from the bank
# column. At 909 ps the top's cells grew to 972.6 um2 (965.6 um2 at
# 1.0 GHz), and the strip sized from them came out one site wider, the die
# 232.254 um (run r19), for the want of 6 nm. Held to the outline, the
# strip's cells stand at 50.05%; the floorplan stops above 55%.
set die_outline_width 232.20
set east_strip_max_utilization 0.55
set core_margin 0.54
set window_halo_x 1.0
set window_halo_y 1.08
set macro_halo [list $window_halo_x $window_halo_y]
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5

# placement
# The kit's own tap spacing keeps every cell well inside the 30 um tap rule.
set tap_distance 25
set place_density 0.60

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
set setup_margins {place 25 cts 20 route 10}

# routing
# The global router keeps half of M2 and 30% of M3 back for pin access, and
# little of the upper layers, so that the front's north-south slot buses
# move up to M5 and its horizontal wires to M4 and M6. With 25% on every
# layer the front overflowed on M3 and M5 at global route, and at 10% there
# its detailed routing began with 33,000 violations, most of them on M2.
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustments {M2 0.50 M3 0.30 M4 0.15 M5 0.05 M6 0.10 M7 0.10 M8 1.0}

# Give the global router M8 with no capacity. It extends a partition's
# blockage up to its top layer when the partition blocks the layer below,
# so with M7 on top no wire crossed a partition, and the tree's column spine
# took about 100 ps a bank row in detours (one port register 154 ps late in
# r09). With M8 given, the same tree read the bank pins within 18 ps of
# their target at global route. Detailed routing stays on M7 and below.
set global_route_top_layer M8

# Bound repaired wires to 100 um and assign layers with their resistance in
# view, as in the front. The partitions' scan outputs run up to 300 um to the
# north strip, and at global route three buffers on such a net took 435 ps.
set max_wire_length 100
set global_route_options {-resistance_aware}
