# Routing stage

source flow/common/setup.tcl
source flow/common/parasitics.tcl

read_db $build_dir/4_cts.odb
set_cell_padding
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_wire_rc -clock -layer M5
set_dont_use_cells
# Free the kit's delay cells for hold repair. An HB4xp67 gives about two and a
# half times the delay of a BUFx2 at FF in 1.4 times its width.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# A level may give the global router a layer above its own top layer, with
# no capacity, and keep the detailed router to its top layer.
set route_top_layer [expr {[info exists global_route_top_layer] ? $global_route_top_layer : $max_routing_layer}]
set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $min_clock_layer-$route_top_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# report the clock tree stage in functional mode
estimate_parasitics -placement
set report_stage 4_cts
source flow/common/report.tcl

# Take the tree's non-default rules off, because the global router stopped
# with a heap underflow on a clock net that had one (GRT-0183).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Judge the global route with the level's scaled wire capacitance from here on.
set_routed_wire_parasitics

# Route globally, with the level's own options. Congestion left after the
# last iteration stops the stage (GRT-0116), and the report shows where.
set route_options [expr {[info exists global_route_options] ? $global_route_options : {}}]
global_route -congestion_iterations 100 -verbose {*}$route_options \
  -congestion_report_file $build_dir/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
puts [format "5_route: at global route, setup wns %.1f ps, hold wns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# repair slew and load on global-route parasitics
repair_design {*}[repair_design_options]
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_options -congestion_report_file $build_dir/reports/5_route.congestion_design.rpt

# Repair setup and hold on global-route parasitics. Hold gets 5 ps more than
# the level's margin here, because global-route parasitics read hold up to
# 9 ps better than the extracted layout does.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [setup_margin route] -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin [expr {$hold_margin + 5}] -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_options -congestion_report_file $build_dir/reports/5_route.congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts [format "5_route: after repair, setup wns %.1f ps, hold wns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Stop on an antenna violation. The kit has no antenna rules and no diode
# cell, so none is expected and none could be repaired.
if {[check_antennas -report_file $build_dir/reports/5_route.antenna.rpt] > 0} {
  write_stage 5_route_failed
  error "$level: check_antennas finds violations after global routing"
}

# Keep the globally routed database, and stop here when only the global
# route is asked for.
write_stage 5_1_grt
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  exit
}

# route in detail on the level's own layers, with a report of the violations
# after each pass
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/5_route.drc.rpt -drc_report_iter_step 1 -or_seed 42 -verbose 1

# Return the signal nets that the router's violation report names. A
# violation that names no signal net, or a name that is not in the design,
# stops the stage, since no retry could mend it.
proc violation_nets {report} {
  set names {}
  set found 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    set signal {}
    foreach token [regexp -all -inline {net:\S+} $line] {
      set name [string range $token 4 end]
      if {$name ni {VDD VSS}} {
        lappend signal $name
      }
    }
    if {$signal eq {}} {
      close $channel
      error "$::level: a violation names no signal net: [string trim $line]"
    }
    lappend names {*}$signal
    incr found
  }
  close $channel
  if {$found == 0} {
    error "$::level: no violation can be read from $report"
  }
  # The database keeps a bus bit's name as the report writes it, with its
  # brackets escaped.
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "$::level: the violation report names $name, which is not a net of the design"
    }
    lappend nets $net
  }
  return $nets
}

# The top's router has ended at one or two M6 spacing violations of a dump
# channel wire at a bank's edge, on a different net in each run (r11). Take
# the wires off the nets that the violations name and route them again from
# their guides, twice at most, then every signal net once. A level that
# routes clean never enters this.
# The router's own result is kept first, so that a retry that fails
# loses nothing.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_stage 5_route_unclean
}
for {set retry 1} {$violations > 0 && $retry <= 3} {incr retry} {
  if {$retry < 3} {
    set nets [violation_nets $build_dir/reports/5_route.drc.rpt]
  } else {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  file copy -force $build_dir/reports/5_route.drc.rpt $build_dir/reports/5_route.drc_before_retry$retry.rpt
  puts "5_route: retry $retry after $violations violations, [llength $nets] nets routed again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/reports/5_route.drc.rpt -or_seed 42 -verbose 1
  set violations [detailed_route_num_drvs]
}

# Stop on violations left by the router or a net left open, and keep the
# database for a look.
if {$violations > 0} {
  write_stage 5_route_failed
  error "$level: detailed routing leaves $violations violations, listed in $build_dir/reports/5_route.drc.rpt"
}
if {![design_is_routed]} {
  write_stage 5_route_failed
  error "$level: nets are left unrouted"
}
if {[check_antennas -report_file $build_dir/reports/5_route.antenna.rpt] > 0} {
  write_stage 5_route_failed
  error "$level: check_antennas finds violations after detailed routing"
}

write_stage 5_route
