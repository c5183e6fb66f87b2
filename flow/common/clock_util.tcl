# Clock tree helpers

# Return the STA pin of an odb instance pin.
proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take the clock pins of every macro of a master off their nets, and return
# them as a list of {iterm net} pairs.
proc detach_macro_clock_pins {master_name} {
  set detached {}
  foreach inst [instances_of $master_name] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {rclk wclk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "clock: took [llength $detached] clock pins of $master_name off the clock net"
  return $detached
}

# Split each clock gate whose registers spread further than a region (um)
# into one gate a region, each placed amid its own registers, so that every
# gated branch is as short as the ungated ones beside it.
proc split_clock_gates {region} {
  set block [ord::get_db_block]
  set added 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {$iterm ne $output} {
        lappend sinks [list {*}[box_center [[$iterm getInst] getBBox]] $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }

    # split along the longer side of the registers' bounding box
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_y > $span_x ? 1 : 0}]
    set count [expr {int(ceil([um [expr {max($span_x, $span_y)}]] / $region))}]
    if {$count < 2} {
      continue
    }
    set sinks [lsort -integer -index $axis $sinks]
    set total [llength $sinks]
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $sinks [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
      if {$part == 0} {
        set part_gate $gate
      } else {
        set part_gate [odb::dbInst_create $block $master "[$gate getName]_region$part"]
        foreach pin {CLK ENA SE} {
          [$part_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set part_net [odb::dbNet_create $block "[$gated_net getName]_region$part"]
        $part_net setSigType CLOCK
        [$part_gate findITerm GCLK] connect $part_net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $part_net
        }
        incr added
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members])}]
      $part_gate setLocation $x $y
      $part_gate setPlacementStatus PLACED
    }
    puts "clock: split [$gate getName] into $count gates of about [expr {$total / $count}] registers"
  }
  return $added
}

# Return the centre of an odb box or rectangle in database units.
proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the arrival (ps) at a pin midway between early and late, at the
# latest corner, as the sign-off SDC helper counts it.
proc clock_arrival_at {pin} {
  sta::worst_slack_cmd max
  set latest 0.0
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      set latest [expr {max($latest, [sta::time_sta_ui $time])}]
    }
  }
  return $latest
}

# Return the clock tree buffers that lie on the ungated tree of a clock port,
# with the arrival (ps, latest corner) at each buffer's output.
proc register_tree_buffers {clock_port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master]} {
          continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set arrival [clock_arrival_at [sta_pin $output]]
        lappend found [list $inst $arrival]
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $found
}

# Connect a chain of buffers from a net to an input pin, placed evenly
# between two points, and return the buffers.
proc clock_chain {from_net to_iterm master count from_xy to_xy prefix} {
  set block [ord::get_db_block]
  set buffers {}
  set net $from_net
  lassign $from_xy from_x from_y
  lassign $to_xy to_x to_y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set share [expr {($index + 1.0) / ($count + 1)}]
    $buffer setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] \
      [expr {round($from_y + $share * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  $to_iterm connect $net
  return $buffers
}

# Return 1 if the output net of a buffer reaches a pin of a block (a
# partition or a macro).
proc drives_block_pin {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
      return 1
    }
  }
  return 0
}

# Hang detached macro clock pins on the register tree, a lead before the mean
# register arrival. Each macro gets a driver beside its clock pins, fed from
# a tree buffer within reach that is early enough, through as many chain
# buffers as the rest of the delay needs. The chain, and if need be the tap,
# is then corrected by measure.
proc hang_macro_clock_pins {detached clock driver_master chain_master lead {prefix clkbuf_macro}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set mean [sta::time_sta_ui [mean_register_arrival $clock]]
  set target [expr {$mean - $lead}]
  set candidates [register_tree_buffers $clock]
  # No tap drives a block's pin. In the top the driver beside each
  # partition's clock pin is on the tree, and a chain hung on its net loads
  # that pin's net: in run r19 the early reset register's chain hung on bank
  # 0's pin net, whose wire grew to 5.5 fF, and the pin's slew at SS to
  # 25.1 ps against 19.1 ps at the other banks and the figure that the
  # bank's views were written at.
  set candidates [lmap candidate $candidates {
    expr {[drives_block_pin [lindex $candidate 0]] ? [continue] : $candidate}
  }]
  if {![llength $candidates]} {
    error "clock: $clock has no register tree to hang the macro clock pins on"
  }

  # First guesses of the driver and chain buffer delays and the wire delay
  # per um, all at the latest corner. The measure corrects them.
  set driver_delay 30.0
  set chain_delay 20.0
  set wire_delay 0.6
  set reach 100.0

  # one driver per macro, beside its clock pins
  set macros {}
  foreach pair $detached {
    lassign $pair iterm
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  set hangs {}
  set index 0
  dict for {name iterms} $macros {
    lassign [box_center [[lindex $iterms 0] getBBox]] pin_x pin_y
    set driver [odb::dbInst_create $block [$db findMaster $driver_master] "${prefix}_$index"]
    set net [odb::dbNet_create $block "[string map {clkbuf clknet} $prefix]_$index"]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
      set driver_x [expr {$pin_x - [dbu 2.0] - [[$driver getMaster] getWidth]}]
    } else {
      set driver_x [expr {$pin_x + [dbu 2.0]}]
    }
    $driver setLocation $driver_x $pin_y
    $driver setPlacementStatus PLACED

    # Rank the tree buffers within reach, latest first among those whose
    # arrival, with the wire, one chain buffer and the driver, still comes
    # before the target.
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate inst arrival
      lassign [box_center [$inst getBBox]] x y
      set distance [um [expr {abs($x - $driver_x) + abs($y - $pin_y)}]]
      set estimate [expr {$arrival + $wire_delay * $distance + $chain_delay + $driver_delay}]
      if {$distance <= $reach && $estimate <= $target} {
        lappend ranked [list $inst $estimate]
      }
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    if {![llength $ranked]} {
      error "clock: no tree buffer of $clock within $reach um arrives early enough for $name"
    }
    lassign [lindex $ranked 0] tap estimate
    set count [expr {1 + max(0, round(($target - $estimate) / $chain_delay))}]
    lappend hangs [dict create name $name driver $driver ranked $ranked rank 0 count $count chain {} \
      pins $iterms index $index]
    incr index
  }

  # Build the chains, measure each macro, and correct its chain length.
  set passes 6
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set updated {}
    foreach hang $hangs {
      foreach buffer [dict get $hang chain] {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {[$net getITermCount] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set driver [dict get $hang driver]
      set input [$driver findITerm A]
      $input disconnect
      set tap [lindex [dict get $hang ranked] [dict get $hang rank] 0]
      set chain [clock_chain [[$tap findITerm Y] getNet] $input [$db findMaster $chain_master] \
        [dict get $hang count] [box_center [$tap getBBox]] [box_center [$driver getBBox]] \
        "${prefix}_[dict get $hang index]_chain$pass"]
      dict set hang chain $chain
      lappend updated $hang
    }
    set hangs $updated

    estimate_parasitics -placement
    set mean [sta::time_sta_ui [mean_register_arrival $clock]]
    set target [expr {$mean - $lead}]
    set done 1
    set updated {}
    foreach hang $hangs {
      set arrival [clock_arrival_at [sta_pin [lindex [dict get $hang pins] 0]]]
      set error [expr {$arrival - $target}]
      dict set hang arrival $arrival
      if {abs($error) > $chain_delay / 2 && $pass < $passes} {
        set count [expr {[dict get $hang count] - round($error / $chain_delay)}]
        set rank [dict get $hang rank]
        if {$count < 1 && $rank + 1 < [llength [dict get $hang ranked]]} {
          dict set hang rank [incr rank]
          set count 1
        }
        set count [expr {max(1, $count)}]
        if {$count != [dict get $hang count] || $rank != [dict get $hang rank]} {
          dict set hang count $count
          set done 0
        }
      }
      lappend updated $hang
    }
    set hangs $updated
    if {$done} {
      break
    }
  }

  foreach hang $hangs {
    puts [format "clock: %s clock pins at %.1f ps, %.1f ps before the mean register arrival of %.1f ps, from %s through %d chain buffers" \
      [dict get $hang name] [dict get $hang arrival] [expr {$mean - [dict get $hang arrival]}] $mean \
      [[lindex [dict get $hang ranked] [dict get $hang rank] 0] getName] [dict get $hang count]]
  }
}

# Return the mean register clock arrival (s) of a clock at the latest corner,
# from the sign-off SDC helper.
proc mean_register_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  tcl::mathfunc::max {*}[dict values $means]
}

# Write the clock tree figures of every clock at every loaded corner: mean
# register arrival, spread, the largest distance of a register from the mean,
# the macro clock pins against the mean, and the worst clock pin slew.
proc report_clock_tree {file_name} {
  set file [open $file_name w]
  set means {}
  set macros [::clock_arrival::macros]
  set latencies [::clock_arrival::latencies $macros]
  dict for {clock pins} $latencies {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend by_corner $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner times} $by_corner {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $file [format "clock %s corner %s registers %d mean %.1f ps min %.1f ps max %.1f ps spread %.1f ps furthest from mean %.1f ps" \
        $clock $corner [llength $times] $mean $low $high [expr {$high - $low}] \
        [expr {max($high - $mean, $mean - $low)}]]
      dict set means $clock $corner $mean
    }
  }

  # macro clock pins against the mean of their clock
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta_pin $iterm]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        dict for {corner time} $corners {
          if {[dict exists $means $clock $corner]} {
            puts $file [format "macro %s/%s clock %s corner %s arrival %.1f ps, %.1f ps from the mean" \
              [$inst getName] [[$iterm getMTerm] getName] $clock $corner [sta::time_sta_ui $time] \
              [expr {[sta::time_sta_ui $time] - [dict get $means $clock $corner]}]]
          }
        }
      }
    }
  }

  # worst slew at the clock pins of registers and macros, and at the inputs
  # of the tree's own buffers and gates, over the loaded corners
  set worst [dict create sink {0.0 ""} tree {0.0 ""}]
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [expr {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] ? "tree" : "sink"}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set pin [sta_pin $iterm]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [sta::get_full_name $pin]]
      }
    }
  }
  dict for {kind figure} $worst {
    puts $file [format "clock slew worst at %s pins %.1f ps at %s" $kind {*}$figure]
  }
  close $file
  puts "clock: wrote $file_name"
  puts [exec cat $file_name]
}

# Drive a clock port's root net from a buffer beside the pin and a chain of
# buffers at most a spacing apart, so that the port's driver sees a short
# wire. Returns the buffers added.
proc buffer_clock_port {port master spacing} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set sinks [$root getITerms]
  if {![llength $sinks]} {
    return {}
  }
  lassign [box_center [$bterm getBBox]] pin_x pin_y
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [box_center [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set to_x [expr {$sum_x / [llength $sinks]}]
  set to_y [expr {$sum_y / [llength $sinks]}]
  set distance [um [expr {abs($to_x - $pin_x) + abs($to_y - $pin_y)}]]
  set count [expr {max(1, int(ceil($distance / $spacing)))}]

  # keep the first buffer inside the core under the pin
  set core [$block getCoreArea]
  set from_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[[ord::get_db] findMaster $master] getWidth])}]
  set from_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[[ord::get_db] findMaster $master] getHeight])}]

  foreach iterm $sinks {
    $iterm disconnect
  }
  set buffers {}
  set net $root
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_port_${port}_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_port_${port}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set share [expr {double($index) / $count}]
    $buffer setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] \
      [expr {round($from_y + $share * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  puts [format "clock: %s drives %.0f um to its tree through %d %s" $port $distance $count $master]
  return $buffers
}

# Delay the clock gates' branch of a clock, where the tree builder split it
# from the register tree, until the mean arrival of the gated registers meets
# that of the ungated ones at the latest corner. Returns the buffers added.
proc balance_gated_branch {clock master} {
  set block [ord::get_db_block]
  set split [$block findInst clkbuf_regs_0_$clock]
  if {$split eq "NULL"} {
    error "clock: $clock has no register tree split from its gates"
  }
  # Walk up the register tree's delay buffers to the net that feeds the gates too.
  set register_side $split
  set split_net [[$split findITerm A] getNet]
  while {[$split_net getITermCount] == 2 && [$split_net getFirstOutput] ne "NULL" && \
      [string match delaybuf* [[[$split_net getFirstOutput] getInst] getName]]} {
    set register_side [[$split_net getFirstOutput] getInst]
    set split_net [[$register_side findITerm A] getNet]
  }
  set branch_loads {}
  foreach iterm [$split_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getInst] ne $register_side} {
      lappend branch_loads $iterm
    }
  }

  # registers behind a gate and the others
  set gated {}
  set ungated {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *DFF* $master_name] && ![string match SDF* $master_name]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend gated [sta_pin $clock_pin]
    } else {
      lappend ungated [sta_pin $clock_pin]
    }
  }
  if {![llength $gated] || ![llength $ungated]} {
    return {}
  }

  set buffers {}
  lassign [box_center [[[lindex $branch_loads 0] getInst] getBBox]] x y
  # a BUFx4 at SS, until the first one is measured
  set buffer_delay 20.0
  for {set step 0} {$step <= 12} {incr step} {
    estimate_parasitics -placement
    set gated_sum [tcl::mathop::+ {*}[lmap pin $gated {clock_arrival_at $pin}]]
    set ungated_sum [tcl::mathop::+ {*}[lmap pin $ungated {clock_arrival_at $pin}]]
    set gated_mean [expr {$gated_sum / [llength $gated]}]
    set ungated_mean [expr {$ungated_sum / [llength $ungated]}]
    set gap [expr {$ungated_mean - $gated_mean}]
    if {$step == 0} {
      set first_gap $gap
    } else {
      set buffer_delay [expr {($first_gap - $gap) / $step}]
    }
    if {$gap <= $buffer_delay / 2 || $step == 12} {
      break
    }

    # add one buffer ahead of the gates' branch
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_gated_${clock}_$step"]
    set net [odb::dbNet_create $block "clknet_gated_${clock}_$step"]
    $net setSigType CLOCK
    foreach iterm $branch_loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $split_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch_loads [list [$buffer findITerm A]]
    lappend buffers $buffer
  }
  puts [format "clock: gated registers of %s %.1f ps behind the ungated ones before, %.1f ps after %d %s" \
    $clock $first_gap $gap [llength $buffers] $master]
  return $buffers
}
