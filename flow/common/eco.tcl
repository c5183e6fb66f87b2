# Timing repair on the extracted routed layout

source flow/common/setup.tcl
source flow/common/parasitics.tcl

read_db $build_dir/5_route.odb
set_cell_padding
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_routed_wire_parasitics
set_wire_rc -clock -layer M5
set_dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# A level may give the global router a layer above its own top layer, with
# no capacity, and keep the detailed router to its top layer.
proc use_routing_layers {top} {
  set_routing_layers -signal $::min_routing_layer-$top -clock $::min_clock_layer-$top
}
set route_top_layer [expr {[info exists global_route_top_layer] ? $global_route_top_layer : $max_routing_layer}]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_options [expr {[info exists global_route_options] ? $global_route_options : {}}]
set block [ord::get_db_block]

# Extract a written database in a session of its own and annotate both
# corners. Nets that the repair changes fall back to placement estimates.
proc annotate_extracted {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] flow/common/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_round {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  puts [format "5_eco: %s, setup wns %.1f ps tns %.1f ps, hold wns %.1f ps, %d slew violations" \
    $label $setup $tns $hold $slews]
  return [list $setup $hold $slews]
}

# Record each instance's master and place, and each net's pins, so that the
# nets that the repair touches can be found afterwards.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Return the instances that are new or whose master changed.
proc changed_cells {before} {
  set cells [lindex $before 0]
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Return the nets whose pins changed or whose cells moved or were resized.
proc touched_nets {before} {
  lassign $before cells nets
  set touched {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend touched $net
    }
  }
  return $touched
}

# Route in detail. The router can stop on a pin that it finds no access to
# (DRT-1231), on a net that the repair did not touch, and routed clean once
# that net's wires were taken off too.
proc route_in_detail {round} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::build_dir/reports/5_eco.drc_$round.rpt -or_seed 42 -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$::level: no net found on $pin, which has no access point"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "5_eco: $pin has no access point, so [$net getName] is routed again"
  }
  error "$::level: detailed routing stops on pins without access after $attempt attempts"
}

# Extract and judge the routed layout
annotate_extracted $build_dir/5_route.odb $build_dir/5_eco_round0.spef
lassign [report_round "routed layout as extracted"] setup hold slews
set best [list 0 $build_dir/5_route.odb $setup $hold $slews]

# Leave hold slack for the cells of a later ECO, and for flat timing, which
# read hold inside a block 4 to 6 ps worse than the block alone. A round
# counts hold below this margin as a miss.
set eco_hold_margin [expr {[info exists repair_hold_margin] ? $repair_hold_margin : 5.0}]
puts [format "5_eco: hold margin %.1f ps" $eco_hold_margin]

# Return 1 if a round's figures are better than the best so far: first the
# worse miss of setup and hold (0 when both are met), then fewer slew
# violations, then the better worse slack. Judging by setup first kept the
# front's routed layout in the release run of r12 (setup +3.2 ps, hold -7.9
# ps, three slew misses) over its repair round (setup +3.2 ps, a fraction
# lower, hold +5.0 ps, no slew miss).
proc better_round {setup hold slews best} {
  lassign $best - - best_setup best_hold best_slews
  set margin $::eco_hold_margin
  set miss [expr {min($setup, $hold - $margin, 0.0)}]
  set best_miss [expr {min($best_setup, $best_hold - $margin, 0.0)}]
  if {$miss != $best_miss} {
    return [expr {$miss > $best_miss}]
  }
  if {$slews != $best_slews} {
    return [expr {$slews < $best_slews}]
  }
  return [expr {min($setup, $hold) > min($best_setup, $best_hold)}]
}

# Repair in rounds: slew, setup and hold on the extracted layout, then place
# the new and resized cells with every other cell locked, and route again
# only the nets that changed. The incremental global route runs through the
# repair, so that it knows every new net. Setup is repaired without new
# buffering, because with the global route running the resizer builds a
# buffer tree from the routed guides, and failed on a net whose guides
# reach one of its 142 pins (RSZ-0074). It also keeps every buffer, because
# removing one undoes the slew repair just made, which it does not check.
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
  if {$setup >= 0 && $hold >= $eco_hold_margin && $slews == 0} {
    break
  }
  set before [snapshot]
  use_routing_layers $route_top_layer
  global_route -start_incremental
  repair_design {*}[repair_design_options]
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffering -skip_buffer_removal
  repair_timing -hold -hold_margin [expr {max($hold_margin, $eco_hold_margin) + 2}] -max_buffer_percent 10
  report_round "round $round, repaired with estimates on the changed nets"

  # Move only what the repair added or resized.
  set free [dict create]
  foreach inst [changed_cells $before] {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every touched net and route those nets again.
  set touched [touched_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "5_eco: round $round, [dict size $free] cells new or resized, [llength $touched] nets routed again"
  global_route -end_incremental {*}$route_options \
    -congestion_report_file $build_dir/reports/5_eco.congestion_$round.rpt
  use_routing_layers $max_routing_layer
  route_in_detail $round

  # Route every signal net again from its guides, if the routing of the
  # changed nets alone leaves violations.
  if {[detailed_route_num_drvs] > 0} {
    puts "5_eco: round $round, [detailed_route_num_drvs] violations left, so every signal net is routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_in_detail $round
  }

  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_stage 5_eco_failed
    error "$level: the repair's routing leaves $violations violations, listed in $build_dir/reports/5_eco.drc_$round.rpt"
  }
  if {![design_is_routed]} {
    write_stage 5_eco_failed
    error "$level: nets are left unrouted after the repair"
  }

  write_stage 5_eco_round$round
  annotate_extracted $build_dir/5_eco_round$round.odb $build_dir/5_eco_round$round.spef
  lassign [report_round "round $round, routed layout as extracted"] setup hold slews
  if {[better_round $setup $hold $slews $best]} {
    set best [list $round $build_dir/5_eco_round$round.odb $setup $hold $slews]
  }
}

# Keep the round that the extraction judged best. Routing the changed nets
# again can lose more than the repair gained: the front's second round of
# r10 read -106.4 ps after -60.3 ps.
lassign $best round odb setup hold
file copy -force $odb $build_dir/5_eco.odb
# The copy keeps its source's date, which made make run this stage again at
# every call when round 0 was kept.
file mtime $build_dir/5_eco.odb [clock seconds]
puts [format "5_eco: kept round %d, setup wns %.1f ps, hold wns %.1f ps, in %s" $round $setup $hold $build_dir/5_eco.odb]
