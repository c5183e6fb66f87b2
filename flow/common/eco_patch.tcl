# Netlist ECO on the routed database

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/clock_util.tcl
source flow/$level/clock.tcl

# Stop if the settings read a partition from another build than the make
# rule names, because the top's ECO must merge the bank's ECO.
foreach {variable value} [array get ::env PARTITION_BUILD_*] {
  set partition [string range $variable [string length PARTITION_BUILD_] end]
  if {[dict get $macro_gds $partition] ne "$value/6_final.gds"} {
    error "eco: flow/$level/config.tcl takes $partition from [dict get $macro_gds $partition], where this ECO needs $value/6_final.gds"
  }
}

# Read the routed base
set base_dir $::env(ECO_BASE)
read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_cell_padding
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/6_final.spef
}
puts [format "eco: base as extracted, setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG)} [$master getName]]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The database keeps the brackets of a netlist instance name escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# List the base cells for the final count
set file [open $build_dir/eco_base_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $file

# Measure the clock leaves: sinks, worst slew at SS, root and gates above
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set slew 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr sinks
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  set gates {}
  set root ""
  set above $net
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$above getBTerms] {
      set root [$bterm getName]
    }
    set up [$above getFirstOutput]
    if {$root ne "" || $up eq "NULL"} {
      break
    }
    set cell [$up getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      lappend gates [$cell getName]
      set above [[$cell findITerm CLK] getNet]
    } else {
      set above [[$cell findITerm A] getNet]
    }
  }
  dict set leaves [$net getName] [list $net $sinks $slew $root $gates]
}
puts "eco: measured [dict size $leaves] clock leaves"

# Take the fill out
remove_fillers

# Record every cell's master and place and every net's pins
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
set before [snapshot]

# Read the patch
set registers {}
set cells {}
set cone_inputs {}
set replaced {}
set endpoints {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    leaf { lappend cone_inputs [lrange $line 1 end] }
    rectify { lappend replaced [lrange $line 1 end] }
    endpoint { lappend endpoints [lrange $line 1 end] }
    removed { error "eco: the patch removes the register [lindex $line 1], which this stage does not take" }
    default { error "eco: cannot read the patch line: $line" }
  }
}
close $file
puts "eco: patch of [llength $registers] registers, [llength $cells] cells, [llength $replaced] nets replaced, [llength $endpoints] endpoints"

# Add new registers as scan flops under their own names
set added {}
set register_clock [dict create]
foreach register $registers {
  lassign $register name master source_kind source
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    error "eco: $name is a $master, which has no scan twin"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "eco: the routed base already has a cell named $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
  lappend added $inst
  dict set register_clock [db_name $name] [list $source_kind $source]
}

set nets [dict create]
set net_index 0
proc patch_net {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block "eco_net_[incr ::net_index]"]
  }
  return [dict get $::nets $name]
}

# Tie the cone inputs to the base. A port is taken behind its port and hold
# buffers, so that they keep their single load.
foreach item $cone_inputs {
  lassign $item name kind object pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $object]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: the base has no net on port $object"
    }
    set net [$bterm getNet]
    while {[$net getITermCount] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
      set net [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
    }
  } elseif {$kind in {pin driver}} {
    set inst [$block findInst [db_name $object]]
    if {$inst eq "NULL"} {
      error "eco: the base has no cell $object, which the patch reads"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_net_[incr net_index]"]
      $iterm connect $net
    }
  } else {
    error "eco: cannot tie a cone input of kind $kind"
  }
  dict set nets $name $net
}

# Create the cone cells
set cell_index 0
foreach item $cells {
  set pins [lassign $item name master]
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: $master is not loaded"
  }
  set inst [odb::dbInst_create $block $master_object "eco_cell_[incr cell_index]"]
  lappend added $inst
  foreach {pin name} $pins {
    [$inst findITerm $pin] connect [patch_net $name]
  }
}

# Drive each replaced net from its new logic. The net keeps its loads, its
# repair buffers and its routing guides, and its old driver goes.
set dropped {}
foreach item $replaced {
  lassign $item name object pin
  set inst [$block findInst [db_name $object]]
  if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "eco: the base has no net driven by $object/$pin, which the patch replaces"
  }
  set old_net [[$inst findITerm $pin] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} {
      error "eco: $object drives [[$iterm getNet] getName] as well as the net that the patch replaces"
    }
  }
  set new_net [dict get $nets $name]
  foreach iterm [$new_net getITerms] {
    $iterm disconnect
    $iterm connect $old_net
  }
  odb::dbNet_destroy $new_net
  dict set nets $name $old_net
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend dropped [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# Move each endpoint onto its new cone. An endpoint behind hold or port
# buffers takes the cone ahead of them, so that they keep their delay.
foreach item $endpoints {
  lassign $item name kind object pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $object] getNet]
    set driver [$net getFirstOutput]
    if {[$net getITermCount] != 1 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      error "eco: output port $object has no buffer to take its new cone"
    }
    set target [[$driver getInst] findITerm A]
  } else {
    set inst [$block findInst [db_name $object]]
    if {$inst eq "NULL"} {
      error "eco: the base has no cell $object"
    }
    set target [$inst findITerm $pin]
  }
  set net [$target getNet]
  while {$net ne "NULL" && [$net getITermCount] == 2 && [$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set target [[$driver getInst] findITerm A]
    set net [$target getNet]
  }
  if {$net ne "NULL"} {
    $target disconnect
    lappend dropped [$net getName]
  }
  $target connect [patch_net $name]
}

# Sweep the logic that drives nothing now
proc has_loads {net} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}
set swept 0
while {[llength $dropped]} {
  set net [$block findNet [lindex $dropped end]]
  set dropped [lrange $dropped 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set live 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live || [is_sequential $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        lappend dropped [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  odb::dbNet_destroy $net
}
puts "eco: added [llength $added] cells, swept $swept cells that drove nothing"

# Place each new cell at the mean of its data pins. Scan and clock pins are
# left out, so that a new flop sits by its logic.
proc place_at_pins {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {SI SE CLK}} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || ![$cell isPlaced] || ($pass == 0 && [dict exists $moving [$cell getName]])} {
            continue
          }
          lassign [pin_location $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [pin_location $bterm] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
place_at_pins $added
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
}

# Hang each new flop on the leaf of its clock with the nearest clock pin and
# spare fanout. A leaf at 50 ps of slew or more at SS takes no new flop,
# which keeps 10 ps of the 60 ps limit for the added pin and wire.
set leaf_slew_limit 50.0
set new_flops {}
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend new_flops $inst
  lassign [dict get $register_clock [$inst getName]] source_kind source
  lassign [pin_location [$inst findITerm CLK]] x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net sinks slew root gates
    if {($source_kind eq "port" && ($root ne $source || [llength $gates])) ||
        ($source_kind eq "gate" && [lsearch -glob $gates $source*] < 0) ||
        $sinks >= $clock_cluster_size || $slew >= $leaf_slew_limit} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      lassign [pin_location $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf of $source_kind $source has room for [$inst getName]"
  }
  lassign [dict get $leaves $best] net sinks slew
  [$inst findITerm CLK] connect $net
  dict set leaves $best [lreplace [dict get $leaves $best] 1 1 [expr {$sinks + 1}]]
  puts [format "eco: %s on clock leaf %s (%d sinks, %.1f ps at SS), %.1f um from its nearest clock pin" \
    [$inst getName] $best $sinks $slew [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Map each scan flop to the one after it in its chain
proc chain_driver {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getBTermCount] > 0 || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set successor [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    set sink [$inst findITerm SI]
  } elseif {[string match scan_out_buffer_* [$inst getName]]} {
    set sink [$inst findITerm A]
  } else {
    continue
  }
  set driver [chain_driver [$sink getNet]]
  if {$driver ne ""} {
    dict set successor [$driver getName] $sink
  }
}

# Splice the new flops into the chain after the nearest flop of their leaf.
# An odd count gets an inverter after the last, so that the chain keeps its
# polarity.
set chain_pins {}
if {[llength $new_flops]} {
  set first [lindex $new_flops 0]
  lassign [pin_location [$first findITerm CLK]] x y
  set ahead ""
  foreach iterm [[[$first findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $successor [$inst getName]]} {
      continue
    }
    lassign [pin_location $iterm] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$ahead eq "" || $distance < $best_distance} {
      set ahead $inst
      set best_distance $distance
    }
  }
  if {$ahead eq ""} {
    error "eco: no scan flop shares the clock leaf of [$first getName]"
  }
  set sink [dict get $successor [$ahead getName]]
  set hop [$sink getNet]
  set scan_enable [[$ahead findITerm SE] getNet]
  $sink disconnect
  foreach inst $new_flops {
    [$inst findITerm SI] connect $hop
    [$inst findITerm SE] connect $scan_enable
    lappend chain_pins [$inst findITerm SI]
    set hop [saa_scan_output_net $block [$inst findITerm QN]]
  }
  if {[llength $new_flops] % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_scan_inverter]
    [$inverter findITerm A] connect $hop
    set hop [odb::dbNet_create $block eco_scan_inverted]
    [$inverter findITerm Y] connect $hop
    lappend added $inverter
  }
  $sink connect $hop
  lappend chain_pins $sink
  puts "eco: spliced [llength $new_flops] flops into the chain after [$ahead getName], ahead of [[$sink getInst] getName]"
}

# Legalize the new cells with every other cell locked
proc legalize {added} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_at_pins $added
legalize $added

# Repair hold on the new scan hops alone. With scan_en free the hops are
# timed, and their hold does not depend on the period. They get 5 ps more
# than the level's margin, as in the shift stage, because they are judged
# on estimates here.
if {[llength $chain_pins]} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  set hop_pins [lmap iterm $chain_pins {sta_pin $iterm}]
  set others {}
  foreach pin [concat [all_registers -data_pins] \
      [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"]] {
    if {$pin ni $hop_pins} {
      lappend others $pin
    }
  }
  set_false_path -hold -to [concat $others [all_outputs]]
  set count [llength [$block getInsts]]
  repair_timing -hold -hold_margin [expr {$hold_margin + 5}] -max_buffer_percent 1
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists [lindex $before 0] [$inst getName]] && $inst ni $added} {
      lappend added $inst
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - $count}] hold buffers on the new scan hops"
  foreach pin $hop_pins {
    puts [format "eco: hold slack at %s %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
  }
  legalize $added
}

# Return the nets whose pins changed or whose cells moved
proc touched_nets {before} {
  lassign $before cells nets
  set touched {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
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
    if {$moved || ![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [lsort $pins]} {
      lappend touched $net
    }
  }
  return $touched
}

proc gcell_box {x y} {
  set grid [$::block getGCellGrid]
  set die [$::block getDieArea]
  set box {}
  foreach value [list $x $y] lines [list [$grid getGridX] [$grid getGridY]] limit [list [$die xMax] [$die yMax]] {
    set low [lindex $lines 0]
    set high $limit
    foreach line $lines {
      if {$line > $value} {
        set high $line
        break
      }
      set low $line
    }
    lappend box $low $high
  }
  lassign $box x_low x_high y_low y_high
  return [list $x_low $y_low $x_high $y_high]
}

proc add_guide {net level above box term} {
  set tech [[ord::get_db] getTech]
  set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $above] \
    [odb::new_Rect {*}$box] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# Guide each new pin of a base net to the nearest of the net's guides: the
# pin's cell on M1, the box between the two on M2 and M3, and the layers up
# to the guide's at its end.
proc patch_guides {net pins} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $guides]} {
    error "eco: [$net getName] has no guides to patch"
  }
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set best ""
    foreach guide $guides {
      lassign $guide level x_low y_low x_high y_high
      set near_x [expr {min(max($x, $x_low), $x_high - 1)}]
      set near_y [expr {min(max($y, $y_low), $y_high - 1)}]
      set distance [expr {abs($near_x - $x) + abs($near_y - $y) + $level}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $level $near_x $near_y]
        set best_distance $distance
      }
    }
    lassign $best level near_x near_y
    lassign [gcell_box $x $y] x_low y_low x_high y_high
    lassign [gcell_box $near_x $near_y] end_x_low end_y_low end_x_high end_y_high
    set span [list [expr {min($x_low, $end_x_low)}] [expr {min($y_low, $end_y_low)}] \
      [expr {max($x_high, $end_x_high)}] [expr {max($y_high, $end_y_high)}]]
    add_guide $net 1 2 [list $x_low $y_low $x_high $y_high] 1
    add_guide $net 2 3 $span 0
    add_guide $net 3 [expr {$level > 3 ? 4 : 3}] $span 0
    for {set routing_level 4} {$routing_level <= $level} {incr routing_level} {
      add_guide $net $routing_level [expr {min($routing_level + 1, $level)}] [list $end_x_low $end_y_low $end_x_high $end_y_high] 0
    }
  }
}

# Guide a new net over the box of its pins' cells on M2 to M4
proc box_guides {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    set box [gcell_box $x $y]
    lappend boxes $box
    add_guide $net 1 2 $box 1
  }
  set span [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  foreach level {2 3 4} {
    add_guide $net $level [expr {min($level + 1, 4)}] $span 0
  }
}

# Guide the touched nets and take their wires off. The global router is
# left out: its incremental run took whole nets again, put a clock leaf on
# M2 and M3 along rows of pins and rewrote the guides of nets that the patch
# did not touch, and the detailed router then left shorts that it could not
# clear.
set base_nets [lindex $before 1]
set fresh {}
set patched {}
foreach net [touched_nets $before] {
  if {![dict exists $base_nets [$net getName]] || ![llength [$net getGuides]]} {
    lappend fresh $net
    box_guides $net
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni [dict get $base_nets [$net getName]]} {
      lappend pins $iterm
    }
  }
  lappend patched $net
  patch_guides $net $pins
}
foreach net [concat $fresh $patched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $fresh] new nets and [llength $patched] nets of the base to route again"

# Route in detail. The router can stop on a pin of an untouched net that it
# finds no access to (DRT-1231), and routes clean once that net's wires are
# taken off too.
proc route_in_detail {} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::build_dir/reports/5_route.drc.rpt -or_seed 42 -verbose 1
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
      error "eco: no net found on $pin, which has no access point"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $pin has no access point, so [$net getName] is routed again"
  }
  error "eco: detailed routing stops on pins without access after $attempt attempts"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
route_in_detail

# Return the signal nets that the router's violation report names
proc violation_nets {report} {
  set nets {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    foreach token [regexp -all -inline {net:\S+} $line] {
      set name [string range $token 4 end]
      if {$name in {VDD VSS}} {
        continue
      }
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: the violation report names $name, which is not a net of the design"
      }
      lappend nets $net
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# Route the nets that violations name again, twice at most, then every
# signal net from its guides
for {set retry 1} {[detailed_route_num_drvs] > 0 && $retry <= 3} {incr retry} {
  set violations [detailed_route_num_drvs]
  file copy -force $build_dir/reports/5_route.drc.rpt $build_dir/reports/5_route.drc_before_retry$retry.rpt
  if {$retry < 3} {
    set nets [violation_nets $build_dir/reports/5_route.drc.rpt]
  } else {
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  puts "eco: retry $retry after $violations violations, [llength $nets] nets routed again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_in_detail
}

# Stop on violations, open nets or antennas
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_stage 5_route_failed
  error "$level: the ECO's routing leaves $violations violations, listed in $build_dir/reports/5_route.drc.rpt"
}
if {![design_is_routed]} {
  write_stage 5_route_failed
  error "$level: nets are left unrouted after the ECO"
}
if {[check_antennas -report_file $build_dir/reports/5_route.antenna.rpt] > 0} {
  write_stage 5_route_failed
  error "$level: check_antennas finds violations after the ECO"
}

# Return the next SI or scan-out buffer after a hop, and the inverters on the way
proc next_in_chain {net chain} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item hop parity
    foreach iterm [$hop getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $parity]
      }
      if {[$inst getName] eq "scan_out_buffer_$chain"} {
        return [list end $parity]
      }
      if {[regexp {^(BUF|HB|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$parity + [string match INV* $master]}]]
      }
    }
  }
  return ""
}

# Write the chain table again from the stitched chains
set file [open $base_dir/scan_chains.txt]
set rows [split [string trim [read $file]] \n]
close $file
set table [open $build_dir/scan_chains.txt w]
foreach row $rows {
  lassign $row chain clock count polarity
  if {[string match #* $row] || $count == 0} {
    puts $table $row
    continue
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inverters 0
  while {1} {
    set next [next_in_chain $net $chain]
    if {$next eq ""} {
      error "eco: chain $chain breaks after [llength $flops] flops"
    }
    lassign $next inst parity
    incr inverters $parity
    if {$inst eq "end"} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set inverting [expr {([llength $flops] + $inverters) % 2 ? "yes" : "no"}]
  if {$inverting ne $polarity} {
    error "eco: chain $chain inverts '$inverting' after the ECO and '$polarity' in the base"
  }
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts $table "$chain $clock [llength $flops] $inverting $first $last"
}
close $table
puts "eco: wrote $build_dir/scan_chains.txt"

write_stage 5_route
