# Floorplan and scan check of one level

set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set passed 0
set failed 0

# Print one item and count it.
proc item {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# Run one item body, and fail the item when the body cannot finish.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item 0 $name "could not be checked: $message"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# set the targets of the specification, by level
set start_utilization [dict create saa_front 0.50 saa_bank 0.46]
set utilization_tolerance 0.01
# the outline at RTL freeze (specification, Outline at RTL freeze): die width
# and height in um, each at most
set outline [dict create saa_front {36.45 318.06} saa_bank {154.71 71.82} saa {232.20 328.86}]
set outline_tolerance 0.0005
set top_routing_layer [dict create saa_front M6 saa_bank M6 saa M7]
set max_channel 12.0
set min_halo 1.0
set sram_pair_channel 12.0
set sram_pair_tolerance 1.0
set edges [dict create \
  saa_front {tgl_* west pst_* west upd_* east dmp_free* east win_* east cfg_* east
             core_clk north core_rst_n north scan_* north} \
  saa_bank {upd_* west dmp_free west dmp_* east core_clk north core_rst_n north scan_* north} \
  saa {tgl_* west pst_* west egr_* east reg_* north core_clk north reg_clk north
       core_rst_n north reg_rst_n north scan_* north}]
if {![dict exists $edges $level]} {
  puts "FAIL level: $level is not one of [dict keys $edges]"
  incr failed
  finish
}

# read the inputs, and end the check on a missing one
set inputs [list $build_dir/1_floorplan.odb $build_dir/3_place.odb flow/$level/config.tcl \
  flow/common/geometry.tcl rtl/saa_pkg.sv]
foreach input $inputs {
  item [file exists $input] "input $input" [expr {[file exists $input] ? "present" : "missing"}]
}
if {$failed} {
  finish
}
puts "check_floorplan: reading $build_dir/1_floorplan.odb and $build_dir/3_place.odb"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/1_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $build_dir/3_place.odb
set block [[$placed_db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::units}
}

# read the flow's settings in an interpreter of their own
set settings [interp create]
$settings eval [list set platform_dir ""]
$settings eval {source flow/common/geometry.tcl}
$settings eval [list source flow/$level/config.tcl]

# read the scan chain counts from the package
set package [read [open rtl/saa_pkg.sv]]
foreach name {FRONT_CHAINS BANK_CHAINS TOP_CORE_CHAINS TOP_REG_CHAINS} {
  set found [regexp "localparam int $name = (\\d+);" $package -> chains($name)]
  item $found "chain count $name" [expr {$found ? $chains($name) : "missing from rtl/saa_pkg.sv"}]
}
if {$failed} {
  finish
}

# check the die against the outline at RTL freeze
check "die outline" {
  lassign [dict get $outline $level] outline_width outline_height
  set die [$floorplan getDieArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  item [expr {$die_width <= $outline_width + $outline_tolerance && $die_height <= $outline_height + $outline_tolerance}] \
    "die outline" [format "die %.3f x %.3f um, outline at RTL freeze %.2f x %.2f um" \
    $die_width $die_height $outline_width $outline_height]
}

# Check the start utilization of cells and macros over the core, taps left
# out. The bank counts five BUFx2 for each SRAM input driven by logic, for the
# hold buffers that come after the clock tree.
set hold_buffers_per_input [dict create saa_bank 5]
check "start utilization" {
  set core [$floorplan getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set area 0.0
  set sram_inputs 0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[string match fakeregfile* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match *clk* [[$iterm getMTerm] getName]]} {
          continue
        }
        set drivers [lmap driver [$net getITerms] {
          expr {[$driver isOutputSignal] ? [[[$driver getInst] getMaster] getName] : [continue]}}]
        if {![string match TIE* [lindex $drivers 0]]} {
          incr sram_inputs
        }
      }
    }
  }
  if {[dict exists $hold_buffers_per_input $level]} {
    set buffer [$floorplan_db findMaster BUFx2_ASAP7_75t_L]
    set hold_area [expr {$sram_inputs * [dict get $hold_buffers_per_input $level] \
      * [um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  } else {
    set hold_area 0.0
  }
  set utilization [expr {($area + $hold_area) / $core_area}]
  if {[dict exists $start_utilization $level]} {
    set target [dict get $start_utilization $level]
    set setting [$settings eval {set core_utilization}]
    item [expr {abs($utilization - $target) <= $utilization_tolerance && $setting == $target}] \
      "start utilization" [format "%.3f measured (%.1f um2 of hold buffers for %d SRAM inputs), %.3f in the settings, target %.2f +- %.2f" \
      $utilization $hold_area $sram_inputs $setting $target $utilization_tolerance]
  } else {
    puts [format "INFO start utilization: %.3f, no target at this level" $utilization]
  }
}

# check the routing layers
check "routing layers" {
  set setting [$settings eval {set max_routing_layer}]
  set limit [dict get $top_routing_layer $level]
  item [expr {$setting eq $limit}] "routing layers" "top routing layer $setting in the settings, limit $limit"
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > [[[$placed_db getTech] findLayer $limit] getRoutingLevel]} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  item [expr {[llength $high] == 0}] "pin layers" "[llength $high] signal pins above $limit [lrange $high 0 4]"
}

# check every pin on the edge of its interface
check "pin edges" {
  set die [$block getDieArea]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} [dict get $edges $level] {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    set box [$bterm getBBox]
    set found {}
    if {[$box xMin] == [$die xMin]} {lappend found west}
    if {[$box xMax] == [$die xMax]} {lappend found east}
    if {[$box yMin] == [$die yMin]} {lappend found south}
    if {[$box yMax] == [$die yMax]} {lappend found north}
    if {$expected eq "" || $found ne [list $expected]} {
      lappend wrong "$name on {$found}, expected {$expected}"
    }
    incr count
  }
  item [expr {[llength $wrong] == 0 && $count > 0}] "pin edges" \
    "[expr {$count - [llength $wrong]}] of $count pins on their interface's edge [lrange $wrong 0 3]"
}

# check the front's pins beside the banks and the window channel
if {$level eq "saa_front"} {
  check "update slices" {
    set bank_count [$settings eval {set bank_count}]
    set bank_height [$settings eval {set bank_height}]
    set wrong {}
    set count 0
    foreach bus {upd_valid upd_op upd_addr upd_inc dmp_free} {
      set names [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match "$bus\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}}]]
      set width [expr {[llength $names] / $bank_count}]
      foreach name $names {
        regexp {\[(\d+)\]$} $name -> bit
        set bottom [$settings eval [list bank_bottom [expr {$bit / $width}]]]
        set y [um [[[$block findBTerm $name] getBBox] yCenter]]
        if {$y < $bottom || $y > $bottom + $bank_height} {
          lappend wrong "$name at $y"
        }
        incr count
      }
    }
    item [expr {$count > 0 && [llength $wrong] == 0}] "update slices" \
      "[expr {$count - [llength $wrong]}] of $count update pins beside their bank [lrange $wrong 0 3]"
  }
  check "window pins" {
    set channel_bottom [expr {[$settings eval {bank_bottom 1}] - [$settings eval {set channel_width}]}]
    set channel_top [$settings eval {bank_bottom 1}]
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {[string match win_* [$bterm getName]] && [$bterm getName] ne "win_done"} {
        set y [um [[$bterm getBBox] yCenter]]
        if {$y < $channel_bottom - $max_channel || $y > $channel_top + $max_channel} {
          lappend wrong "[$bterm getName] at $y"
        }
      }
    }
    item [expr {[llength $wrong] == 0}] "window pins" \
      "[llength $wrong] win_* pins farther than $max_channel um from the channel between banks 1 and 2 [lrange $wrong 0 3]"
  }
}

# check keep-outs, orientations and channels of the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Return the gap between two boxes along x and along y.
proc gaps {a b} {
  list [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}] \
       [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
}

check "keep-outs" {
  if {[llength $macros] == 0} {
    puts "INFO keep-outs: no macros at this level"
  } else {
    set bad {}
    foreach macro $macros {
      set box [$macro getBBox]
      foreach row [$block getRows] {
        lassign [gaps $box [$row getBBox]] gap_x gap_y
        if {$gap_x < 0 && $gap_y < $min_halo * $units || $gap_y < 0 && $gap_x < $min_halo * $units} {
          lappend bad "row [$row getName] by [$macro getName]"
          break
        }
      }
    }
    item [expr {[llength $bad] == 0}] "keep-outs" \
      "[expr {[llength $macros] - [llength $bad]}] of [llength $macros] macros keep rows $min_halo um away [lrange $bad 0 2]"
  }
}

if {$level eq "saa_bank"} {
  check "SRAM pairs" {
    set srams {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams [list [lindex [regexp -all -inline {\d+} [$macro getName]] end] $macro]
      }
    }
    set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
    set bad {}
    for {set pair 0} {$pair < [llength $srams] / 2} {incr pair} {
      set west [lindex $srams [expr {2 * $pair}]]
      set east [lindex $srams [expr {2 * $pair + 1}]]
      set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" \
          || abs($channel - $sram_pair_channel) > $sram_pair_tolerance \
          || [[$west getBBox] yMin] != [[$east getBBox] yMin]} {
        lappend bad "pair $pair: [$west getOrient]/[$east getOrient], channel $channel um"
      }
    }
    item [expr {[llength $srams] == 10 && [llength $bad] == 0}] "SRAM pairs" \
      "[llength $srams] SRAMs, pairs MY west and R0 east around a $sram_pair_channel um pin channel [lrange $bad 0 2]"
  }
  check "hold buffer room" {
    set partial 0
    foreach blockage [$floorplan getBlockages] {
      if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr partial
      }
    }
    item [expr {$partial == 5}] "hold buffer blockages" "$partial pin channels with a partial blockage at the floorplan, 5 expected"

    # Each pin channel must still have room for its pair's hold buffers once placed.
    set buffer [$placed_db findMaster BUFx2_ASAP7_75t_L]
    set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
    set pair_hold [expr {$hold_area / 5}]
    set full {}
    foreach {west east} $srams {
      set x_min [expr {[[$west getBBox] xMax] + $min_halo * $units}]
      set x_max [expr {[[$east getBBox] xMin] - $min_halo * $units}]
      set y_min [[$west getBBox] yMin]
      set y_max [[$west getBBox] yMax]
      set channel_area [expr {[um [expr {$x_max - $x_min}]] * [um [expr {$y_max - $y_min}]]}]
      set used 0.0
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
          set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
        }
      }
      if {$channel_area - $used < $pair_hold} {
        lappend full [format "%s: %.1f of %.1f um2 used" [$west getName] $used $channel_area]
      }
    }
    item [expr {[llength $full] == 0}] "hold buffer room" \
      [format "%d of 5 pin channels short of %.1f um2 free for their pair's hold buffers %s" \
      [llength $full] $pair_hold [lrange $full 0 2]]
  }
  check "SRAM row" {
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set south [lmap macro $macros {expr {[[$macro getBBox] yMin] < $middle}}]
    item [expr {[lsearch $south 1] < 0}] "SRAM row" "every SRAM in the north half"
  }
}

if {$level eq "saa"} {
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "saa_bank"} {
      lappend banks $macro
    }
    if {[[$macro getMaster] getName] eq "saa_front"} {
      set front $macro
    }
  }
  check "bank column" {
    set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
    set orients [lsort -unique [lmap bank $banks {$bank getOrient}]]
    set x [lsort -unique [lmap bank $banks {[$bank getBBox] xMin}]]
    set heights [lmap bank $banks {[$bank getBBox] yMin}]
    item [expr {[llength $banks] == 4 && [llength $orients] == 1 && [llength $x] == 1 \
      && $heights eq [lsort -integer -decreasing $heights]}] "bank column" \
      "[llength $banks] banks in orientation {$orients}, one column {$x}, bank 0 at the north"
  }
  check "port buffer strip" {
    set far {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![string match tgl_* [$bterm getName]] && ![string match pst_* [$bterm getName]]} {
        continue
      }
      set iterm [$front findITerm [$bterm getName]]
      set offset [um [expr {abs([[$bterm getBBox] yCenter] - [[$iterm getBBox] yCenter])}]]
      if {$offset > 0.5} {
        lappend far "[$bterm getName] $offset um"
      }
      incr count
    }
    item [expr {$count > 0 && [llength $far] == 0}] "port buffer strip" \
      "[expr {$count - [llength $far]}] of $count tgl_* and pst_* pins within 0.5 um of the front's own pin [lrange $far 0 3]"
  }
  check "channels" {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
    set widths {}
    for {set index 1} {$index < [llength $column]} {incr index} {
      lappend widths [um [lindex [gaps [[lindex $column [expr {$index - 1}]] getBBox] [[lindex $column $index] getBBox]] 1]]
    }
    lappend widths [um [lindex [gaps [$front getBBox] [[lindex $column 0] getBBox]] 0]]
    set over [lmap width $widths {expr {$width > $max_channel || $width <= 0 ? $width : [continue]}}]
    item [expr {[llength $over] == 0}] "channels" "front to column and between banks {$widths} um, limit $max_channel"
  }
}

# Check that every flop but the synchronizers is scanned. A synchronizer flop
# has an asynchronous reset (no scan flop has one), or is the first stage of
# a synchronizer module without a reset, which the scan insertion keeps.
check "scan flops" {
  set scan 0
  set plain {}
  set synchronizers 0
  set first_stages 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
      incr scan
    } elseif {[string match DFFASR* $name] || [string match ASYNC_DFF* $name]} {
      incr synchronizers
    } elseif {[string match DFF* $name] && [string match {*_sync.stage1$*} [$inst getName]]} {
      incr first_stages
    } elseif {[string match DFF* $name]} {
      lappend plain [$inst getName]
    }
  }
  set flops [expr {$scan + [llength $plain] + $synchronizers + $first_stages}]
  item [expr {$scan > 0 && [llength $plain] == 0}] "scan flops" \
    "$scan scan flops of $flops flops, $synchronizers synchronizer flops with an asynchronous reset,\
    $first_stages synchronizer first stages without one, [llength $plain] other flops unscanned [lrange $plain 0 3]"
}

# Return the SI pins and scan_out ports reached from a net through buffers
# and inverters, each as {iterm OBJECT} or {bterm OBJECT}.
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list iterm $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

# Return the clock port that drives a flop, through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# trace each chain from scan_in to scan_out on its own clock
check "scan chains" {
  if {$level eq "saa_front"} {
    set domains [lrepeat $chains(FRONT_CHAINS) core_clk]
    set first 0
  } elseif {$level eq "saa_bank"} {
    set domains [lrepeat $chains(BANK_CHAINS) core_clk]
    set first 0
  } else {
    set domains [concat [lrepeat $chains(TOP_CORE_CHAINS) core_clk] [lrepeat $chains(TOP_REG_CHAINS) reg_clk]]
    set first [expr {$chains(FRONT_CHAINS) + 4 * $chains(BANK_CHAINS)}]
  }
  set complete 0
  set report {}
  foreach domain $domains {
    set chain [expr {$first + [llength $report]}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    set clocks {}
    while {$net ne "NULL" && $length <= 100000} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set end "[llength $sinks] sinks"
        break
      }
      lassign [lindex $sinks 0] kind sink
      if {$kind eq "bterm"} {
        set end [$sink getName]
        break
      }
      incr length
      dict incr clocks [clock_port [$sink getInst]]
      set net [[[$sink getInst] findITerm QN] getNet]
    }
    if {$end eq "scan_out\[$chain\]" && [dict keys $clocks] eq [list $domain]} {
      incr complete
    }
    lappend report "$chain: $length flops on {[dict keys $clocks]} to {$end}"
  }
  item [expr {$complete == [llength $domains]}] "scan chains" \
    "$complete of [llength $domains] chains from scan_in to scan_out on one clock each ([join $report {, }])"
}

finish
