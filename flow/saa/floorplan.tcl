# saa floorplan

# find partitions and window SRAMs by master
set db [ord::get_db]
set front [lindex [instances_of saa_front] 0]
set banks [instances_of saa_bank]
set windows [instances_of fakeregfile_64x64]
if {$front eq "" || [llength $banks] != $bank_count || [llength $windows] != 2} {
  error "saa: expected one saa_front, $bank_count saa_bank and two fakeregfile_64x64 instances"
}
set front_master [$db findMaster saa_front]
set bank_master [$db findMaster saa_bank]
set window_master [$db findMaster fakeregfile_64x64]
set front_width [um [$front_master getWidth]]
set bank_width [um [$bank_master getWidth]]
set window_width [um [$window_master getWidth]]
set window_height [um [$window_master getHeight]]

# The east strip holds the window SRAMs beside the top's own cells.
lassign [design_area] cell_area macro_area
set east_strip_width [snap_up [expr {$window_width + 2 * $window_halo_x \
  + $cell_area / ($east_strip_utilization * $column_height)}] $site_width]

# Lay out the die from west to east: port buffers, front, channel, bank
# column, channel, east strip. The rows keep one row pair off the south and
# north edges, where the rail vias would reach past the die, so the column
# stands on the core margin.
set front_x $west_strip_width
set bank_x [expr {$front_x + $front_width + $channel_width}]
set east_x [expr {$bank_x + $bank_width + $channel_width}]
set die_width [snap_up [expr {$east_x + $east_strip_width}] $site_width]

# The die keeps the outline at RTL freeze. Where the top's cells would widen
# the east strip past it, the strip keeps the outline's width and its cells
# stand denser, up to the strip's limit.
set outline_width [expr {floor($die_outline_width / $site_width + 1e-6) * $site_width}]
if {$die_width > $outline_width} {
  set die_width $outline_width
  set east_strip_width [expr {$die_width - $east_x}]
}
set strip_utilization [expr {$cell_area / (($east_strip_width - $window_width - 2 * $window_halo_x) \
  * $column_height)}]
if {$strip_utilization > $east_strip_max_utilization} {
  error [format "saa: %.1f um2 of top cells fill the east strip of %.3f um to %.3f, above %.2f" \
    $cell_area $east_strip_width $strip_utilization $east_strip_max_utilization]
}
set die_height [expr {$core_margin + $column_height + $north_strip_height}]
puts [format "saa: top cells %.1f um2, east strip %.3f um at %.3f utilization, die %.3f x %.3f um (height %.2f times the width)" \
  $cell_area $east_strip_width $strip_utilization $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# place the front as a full-height strip, the banks in one column and one orientation
place_macro -macro_name [$front getName] -location [list $front_x $core_margin] -orientation R0
$front setPlacementStatus FIRM
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set instance [lindex $banks $bank]
  place_macro -macro_name [$instance getName] -location [list $bank_x [expr {$core_margin + [bank_bottom $bank]}]] \
    -orientation R0
  $instance setPlacementStatus FIRM
}

# Stop where a partition misses the place that its supply pins were laid for
source flow/common/top_grid.tcl
foreach partition [concat [list $front] $banks] {
  set master [[$partition getMaster] getName]
  set x [um [[$partition getBBox] xMin]]
  if {abs($x - [dict get $partition_x $master]) > 1e-6} {
    error "saa: [$partition getName] stands at x = $x um, but its supply pins were laid for\
      x = [dict get $partition_x $master] um (flow/common/top_grid.tcl)"
  }
}

# Keep M7 off a strip from 1.0 um inside to 0.1 um outside each partition's
# east and west edges. A partition's abstract blocks M6 with one rectangle
# over its whole outline, and the kit asks 72 nm from so wide a shape. A via
# from M6 to M7 on one of the two M7 tracks nearest a bank's east edge, 26
# and 90 nm out, puts its M6 end 1 nm inside or 63 nm from that blockage,
# and the detailed router ended on such ends in every top run of r11 and
# r12. With those tracks taken out, and then four tracks inside as well, it
# moved the via that lands a net at the front's east edge to the nearest
# free M7 track inside the front, each time onto the front's M6 blockage
# (r12). Over a partition M7 serves the top only for wires that pass over
# it. The top's M7 straps stand clear of these strips.
set m7 [[$db getTech] findLayer M7]
set strip_inside [dbu $partition_m7_keep_out]
set strip_outside [dbu 0.100]
foreach partition [concat [list $front] $banks] {
  set box [$partition getBBox]
  odb::dbObstruction_create [ord::get_db_block] $m7 [expr {[$box xMin] - $strip_outside}] [$box yMin] \
    [expr {[$box xMin] + $strip_inside}] [$box yMax]
  odb::dbObstruction_create [ord::get_db_block] $m7 [expr {[$box xMax] - $strip_inside}] [$box yMin] \
    [expr {[$box xMax] + $strip_outside}] [$box yMax]
}

# Stand the window SRAMs on the east edge at the height of the window channel,
# pins facing west, one above the other. Their south edges sit on multiples of
# 2.16 um so that the SRAM pins meet the M4 tracks.
set window_channel [expr {$core_margin + [bank_bottom 1] - $channel_width / 2}]
set window_x [expr {floor(($die_width - $window_width) / $site_width) * $site_width}]
set window_gap [expr {2 * $window_halo_y}]
set lower_y [expr {floor(($window_channel - $window_gap / 2 - $window_height) / 2.16) * 2.16}]
set upper_y [snap_up [expr {$lower_y + $window_height + $window_gap}] 2.16]
place_macro -macro_name [[lindex $windows 0] getName] -location [list $window_x $upper_y] -orientation R0
place_macro -macro_name [[lindex $windows 1] getName] -location [list $window_x $lower_y] -orientation R0
foreach window $windows {
  $window setPlacementStatus FIRM
}

# put link and sideband opposite the front's own pins, across the port buffer strip
foreach name [pins_matching {tgl_* pst_*}] {
  set mterm [$front_master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "saa: saa_front has no pin $name"
  }
  set y [expr {$core_margin + [um [[$mterm getBBox] yCenter]]}]
  place_pin -pin_name $name -layer $pin_layer_vertical_edge -location [list 0 $y] \
    -pin_size [list 0.192 0.024] -force_to_die_boundary
}

# put the egress on the east edge, south of the window SRAMs
set egress_pins [concat [pins_matching {egr_valid egr_credit}] [pins_matching egr_data*]]
spread_pins $egress_pins east 2.0 [expr {$lower_y - $window_halo_y}] $pin_layer_vertical_edge

# Return the scan ports of chains first to first+count-1, inputs then outputs.
proc chain_pins {first count} {
  set names {}
  foreach direction {in out} {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      lappend names "scan_${direction}\[$chain\]"
    }
  }
  return $names
}

# Return the number of scan chains of a partition, from its abstract.
proc partition_chains {master} {
  llength [lsearch -all -glob [lmap mterm [$master getMTerms] {$mterm getName}] {scan_in*}]
}

# Put each partition's scan ports on the north edge above it, clocks and
# resets over the middle of the bank column, and the register port and the
# top's own scan over the east strip.
set front_chains [partition_chains $front_master]
set bank_chains [expr {$bank_count * [partition_chains $bank_master]}]
set top_chains [expr {[llength [pins_matching scan_in*]] - $front_chains - $bank_chains}]
spread_pins [chain_pins 0 $front_chains] north $front_x [expr {$front_x + $front_width}] $pin_layer_horizontal_edge

set bank_pins [chain_pins $front_chains $bank_chains]
set half [expr {[llength $bank_pins] / 2}]
set bank_middle [expr {$bank_x + $bank_width / 2}]
spread_pins [lrange $bank_pins 0 [expr {$half - 1}]] north $bank_x [expr {$bank_middle - 4.0}] \
  $pin_layer_horizontal_edge
spread_pins [pins_matching {core_clk core_rst_n}] north [expr {$bank_middle - 4.0}] [expr {$bank_middle + 4.0}] \
  $pin_layer_horizontal_edge
spread_pins [lrange $bank_pins $half end] north [expr {$bank_middle + 4.0}] [expr {$bank_x + $bank_width}] \
  $pin_layer_horizontal_edge

set east_pins [concat \
  [pins_matching {scan_en scan_mode}] \
  [chain_pins [expr {$front_chains + $bank_chains}] $top_chains] \
  [pins_matching {reg_clk reg_rst_n reg_req reg_write reg_ack}] \
  [pins_matching {reg_addr* reg_wdata* reg_rdata*}]]
spread_pins $east_pins north [expr {$bank_x + $bank_width}] $die_width $pin_layer_horizontal_edge
