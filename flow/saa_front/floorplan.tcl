# saa_front floorplan

# Size the strip from the synthesized area, and hold it to the outline of the
# RTL freeze, which the sign-off holds as a goal and the top's floorplan
# assumes: a netlist changed after the freeze starts at the utilization that
# the frozen outline gives it.
lassign [design_area] cell_area macro_area
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [snap_up [expr {($cell_area + $macro_area) / ($core_utilization * $core_height)}] $site_width]
if {$core_width != $frozen_core_width} {
  puts [format "saa_front: the area gives a core %.3f um wide, held at the frozen %.3f um" \
    $core_width $frozen_core_width]
  set core_width $frozen_core_width
}
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "saa_front: cells %.1f um2 with scan, core %.3f x %.3f um, die %.3f x %.3f um, start utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# put link and sideband on the west edge, opposite the top's port buffers
set west_pins [concat \
  [pins_matching {tgl_valid tgl_credit}] \
  [pins_matching {tgl_flit*}] \
  [pins_matching {pst_*}]]
spread_pins $west_pins west $core_margin [expr {$die_height - $core_margin}] $pin_layer_vertical_edge

# Put each bank's update slice beside that bank, in the order and at the
# heights of the bank's own pins.
set inc_width [expr {[llength [pins_matching upd_inc*]] / $bank_count}]
set addr_width [expr {[llength [pins_matching upd_addr*]] / $bank_count}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set slice [list "upd_valid\[$bank\]" "upd_op\[[expr {2 * $bank}]\]" "upd_op\[[expr {2 * $bank + 1}]\]"]
  for {set bit 0} {$bit < $addr_width} {incr bit} {
    lappend slice "upd_addr\[[expr {$bank * $addr_width + $bit}]\]"
  }
  for {set bit 0} {$bit < $inc_width} {incr bit} {
    lappend slice "upd_inc\[[expr {$bank * $inc_width + $bit}]\]"
  }
  lappend slice "dmp_free\[$bank\]"
  set bottom [bank_bottom $bank]
  spread_pins $slice east [expr {$bottom + $update_pins_from}] [expr {$bottom + $update_pins_to}] \
    $pin_layer_vertical_edge
}

# Put the configuration port in the north half of bank 0's span, where its
# nets come down the channel from the top's north strip.
set bank0_top [expr {[bank_bottom 0] + $bank_height}]
spread_pins [concat [pins_matching {cfg_*}] [pins_matching win_done]] east \
  [expr {$bank0_top - $bank_height / 2 + 1.08}] [expr {$bank0_top - 1.08}] $pin_layer_vertical_edge

# face the window totals to the channel between banks 1 and 2
set window_channel [expr {[bank_bottom 1] - $channel_width / 2}]
set window_pins [pins_matching {win_valid win_close win_excluded win_domain* win_total*}]
spread_pins $window_pins east [expr {$window_channel - 6.0}] [expr {$window_channel + 6.0}] \
  $pin_layer_vertical_edge

# put clock, reset and scan on the north edge, the clock in the middle
set scan_pins [pins_matching {scan_*}]
set half [expr {[llength $scan_pins] / 2}]
set middle [expr {$die_width / 2}]
spread_pins [lrange $scan_pins 0 [expr {$half - 1}]] north $core_margin [expr {$middle - 1.0}] \
  $pin_layer_horizontal_edge
spread_pins [pins_matching {core_clk core_rst_n}] north [expr {$middle - 1.0}] [expr {$middle + 1.0}] \
  $pin_layer_horizontal_edge
spread_pins [lrange $scan_pins $half end] north [expr {$middle + 1.0}] [expr {$die_width - $core_margin}] \
  $pin_layer_horizontal_edge
