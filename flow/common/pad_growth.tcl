# Grow the M3 pads of the grid's via stacks that flow/common/pad_spacing.py
# finds too close to a wire at a short end.
#
# grow_pads GDS TOP LIST: runs the script on the GDS of this database, writes
# its list, and replaces each pad's box in the supply net's special wiring by
# the grown one. A pad that no growth clears is left and counted, and the
# layout rule check (make layout-rules) lists it. A pad of the
# list that is not one of this level's own boxes (one inside a partition's
# layout, at the top) is counted and left: the partition's own stage grows
# its pads, and the layout rule check reads the merged GDS.

proc grow_pads {gds top list} {
  exec klayout -b -r flow/common/pad_spacing.py -rd gds=$gds -rd top=$top -rd out=$list >@ stdout 2>@ stderr
  if {![file exists $list]} {
    error "pad_spacing.py wrote no list"
  }
  set block [ord::get_db_block]
  set nm [expr {[$block getDbUnitsPerMicron] / 1000}]
  set layer [[ord::get_db_tech] findLayer M3]
  set growth [dict create]
  set stream [open $list]
  set kept 0
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "KEEP"} {
      incr kept
      puts "grow_pads: no growth clears the pad at [lrange $line 1 4] nm"
      continue
    }
    if {[lindex $line 0] ne "OLD" || [lindex $line 5] ne "NEW" || [llength $line] != 10} {
      close $stream
      error "grow_pads: a line of $list can't be read: $line"
    }
    set old {}
    foreach value [lrange $line 1 4] {
      lappend old [expr {$value * $nm}]
    }
    set new {}
    foreach value [lrange $line 6 9] {
      lappend new [expr {$value * $nm}]
    }
    dict set growth $old $new
  }
  close $stream
  set grown 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set replace {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $growth $key]} {
          lappend replace $box [$box getWireShapeType]
        }
      }
      foreach {box shape} $replace {
        set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer {*}[dict get $growth $key] $shape
        dict unset growth $key
        incr grown
      }
    }
  }
  puts "grow_pads: grew $grown pads, left $kept that no growth clears, [dict size $growth] of the list are not this level's own boxes"
}
