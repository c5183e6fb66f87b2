# Scan chain order after the clock tree, with the scan procedures it builds on
source flow/common/scan.tcl

# Restitching after the clock tree
#
# Chains stitched by location hop between registers on different branches of
# the tree, so that the skew between a gated and an ungated branch, and the
# derate on every buffer that the two clock paths do not share, fall on a hop
# with no logic on it. On the front that took a hold buffer at 5,214 of its
# 8,000 hops. Once the tree is built, the flops of each clock are put in the
# order of a depth-first walk of the tree, so that each hop joins two flops
# of one leaf net, where the clock paths differ by a wire, or of two leaves
# that share a parent buffer. At each net the walk takes the nearest flop or
# branch next, so that the hops stay short. The chains keep their count,
# lengths, heads and scan-out buffers; each scan-out buffer moves to
# its chain's new last flop, and the wire buffers behind it are taken out.

# Return the output pin of a clock tree cell, or "" if the cell is not one
proc saa_scan_tree_output {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
    return [$inst findITerm Y]
  }
  return ""
}

# Location of an instance's centre, in database units
proc saa_scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arguments: net. Returns the items that the net clocks: {flop inst x y} or {branch net x y},
# a branch placed at the mean location of the scan flops below it. Branches with no scan flop are left out.
proc saa_scan_tree_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend items [list flop $inst {*}[saa_scan_center $inst]]
      }
      continue
    }
    set output [saa_scan_tree_output $inst]
    if {$output eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set below [$output getNet]
    lassign [saa_scan_tree_centroid $below] sum_x sum_y count
    if {$count > 0} {
      lappend items [list branch $below [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  return $items
}

# Sum of the locations and count of the scan flops below a clock net
proc saa_scan_tree_centroid {net} {
  if {[info exists ::saa_scan_centroids($net)]} {
    return $::saa_scan_centroids($net)
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach item [saa_scan_tree_items $net] {
    lassign $item kind object x y
    if {$kind eq "flop"} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    } else {
      lassign [saa_scan_tree_centroid $object] bx by bc
      set sum_x [expr {$sum_x + $bx}]
      set sum_y [expr {$sum_y + $by}]
      incr count $bc
    }
  }
  set ::saa_scan_centroids($net) [list $sum_x $sum_y $count]
  return $::saa_scan_centroids($net)
}

# Depth-first walk below a clock net, nearest item first; appends flops to the
# caller's list and returns the last location
proc saa_scan_tree_walk {net cursor order_var} {
  upvar 1 $order_var order
  set items [saa_scan_tree_items $net]
  while {[llength $items]} {
    lassign $cursor cx cy
    set best -1
    set best_distance 0
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $cx) + abs([lindex $item 3] - $cy)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set cursor [list $x $y]
    } else {
      set cursor [saa_scan_tree_walk $object $cursor order]
    }
  }
  return $cursor
}

# Follow a chain's head from its scan_in port through buffers to the net that drives the first SI
proc saa_scan_head_net {block chain} {
  set net [saa_scan_port_net $block "scan_in\[$chain\]"]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set output [saa_scan_tree_output [$iterm getInst]]
      if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set next [$output getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan: no SI pin found behind scan_in\[$chain\]"
}

# Arguments: a chain's scan-out buffer, just moved to the chain's new last
# flop. Removes the wire buffers that the placement's repair put between it
# and the cell that drives the scan-out port, since they lie along the route
# from where the chain ended before the tree: left in, they carry the chain's
# last hop back to its old end and then to the port. The cell that drives the
# port's net stays, and the repair after the restitch buffers the new wire.
# Returns the number of buffers removed.
proc saa_scan_strip_tail {buffer} {
  set net [[$buffer findITerm Y] getNet]
  set removed 0
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    set output [$inst findITerm Y]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL"} {
      break
    }
    set next [$output getNet]
    if {$next eq "NULL" || [$next getBTermCount] > 0} {
      break
    }
    set loads {}
    foreach iterm [$next getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    [lindex $sinks 0] disconnect
    $output disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $next
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

# Arguments: report file. Restitches the chains of each clock in the order of its tree, after CTS.
proc saa_scan_restitch {report} {
  set block [saa_scan_block]
  set level [$block getName]
  set chain_map [saa_scan_chain_map $level]
  array unset ::saa_scan_centroids

  # heads and scan-out buffers of the chains that are stitched now
  set heads [dict create]
  dict for {clock chains} $chain_map {
    foreach chain $chains {
      if {[$block findInst "scan_out_buffer_$chain"] ne "NULL"} {
        dict set heads $chain [saa_scan_head_net $block $chain]
      }
    }
  }

  # group the scan flops by clock and take SI off every one
  set flops [dict create]
  set freed [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [saa_scan_clock_source [$inst findITerm CLK]]
    if {![dict exists $chain_map $clock]} {
      error "scan: [$inst getName] is clocked by '$clock', which has no chains at $level"
    }
    dict lappend flops $clock $inst
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    if {$old ne "NULL"} {
      dict set freed $old 1
    }
  }
  # Remove repair buffers that served only a hop, but keep the chain heads.
  # The nets are taken in instance order, because sorted handles follow the
  # addresses, which change from run to run.
  set removed 0
  set head_nets [dict values $heads]
  foreach net [dict keys $freed] {
    if {$net in $head_nets} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] == 1} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        saa_scan_remove_dangling [$driver getInst]
        incr removed
      }
    }
  }

  set stripped 0
  set fd [open $report w]
  puts $fd "# chain clock flops inverting first_flop last_flop"
  dict for {clock chains} $chain_map {
    set members_of_clock [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
    set order {}
    if {[llength $members_of_clock]} {
      set root [saa_scan_port_net $block $clock]
      set first_head [dict get $heads [lindex $chains 0]]
      set driver [$first_head getFirstOutput]
      if {$driver ne "NULL"} {
        set start [saa_scan_center [$driver getInst]]
      } else {
        set box [[lindex [$first_head getBTerms] 0] getBBox]
        set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      saa_scan_tree_walk $root $start order
    }
    if {[llength $order] != [llength $members_of_clock]} {
      error "scan: the tree of $clock reaches [llength $order] of its [llength $members_of_clock] scan flops"
    }

    set total [llength $order]
    set count [llength $chains]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chains $index]
      set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
      set members [lrange $order $start [expr {$start + $length - 1}]]
      incr start $length
      if {![llength $members]} {
        puts $fd "$chain $clock 0 no - -"
        continue
      }
      if {![dict exists $heads $chain]} {
        error "scan: chain $chain of $clock was not stitched before the tree"
      }
      set previous [dict get $heads $chain]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [saa_scan_output_net $block [$inst findITerm QN]]
      }
      set last [lindex $members end]
      set buffer [$block findInst "scan_out_buffer_$chain"]
      set buffer_input [$buffer findITerm A]
      $buffer_input disconnect
      $buffer_input connect $previous
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
      incr stripped [saa_scan_strip_tail $buffer]

      set inverting [expr {[llength $members] % 2 ? "yes" : "no"}]
      puts $fd "$chain $clock [llength $members] $inverting [string map {\\ {}} [[lindex $members 0] getName]] [string map {\\ {}} [$last getName]]"
      puts "scan: chain $chain on $clock restitched in tree order, [llength $members] flops, inverting $inverting"
    }
  }
  close $fd
  puts "scan: removed $removed buffers that drove only a hop and $stripped wire buffers behind the scan-out buffers, wrote $report"
}
