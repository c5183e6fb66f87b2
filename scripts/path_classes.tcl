# Worst setup paths of a level, grouped by path class
#
# Reads one stage database of a level at SS with the level's SDC, finds the
# worst path to each of up to PATHS endpoints, and groups the paths by class:
# the start and end register or port, with bit and generate indexes folded
# to [*]. For each class it writes the endpoints, the worst slack, and for
# the worst path its cells, its cell delay and wire delay, and the Vt of its
# cells. The worst path of each of the first DETAIL classes is written out
# point by point.
#
# Environment: LEVEL, BUILD_DIR, SDC and SIGNOFF_SDC_TCL as in a flow stage;
# STAGE names the database (default 3_place); SPEF reads parasitics instead
# of the placement estimate; PROPAGATED=1 reads the SDC as after the tree,
# with the clocks as built;
# PATHS (default 5000) and DETAIL (default 4); OUT names the report.
# It stops with an error on a missing database or an empty path list.

source flow/common/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set database $build_dir/$stage.odb
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5000}]
set detail_count [expr {[info exists ::env(DETAIL)] ? $::env(DETAIL) : 4}]
set out_name [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/reports/$stage.classes.rpt"}]
if {![file exists $database]} {
  puts "path_classes: FAIL, $database is missing"
  exit 1
}

read_db $database
read_corners slow
set_wire_parasitics
# clock wires as the flow estimates them, on M5 where the tree is routed
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# After the tree the SDC propagates the clocks and counts the port budgets
# from the mean register arrival, so it is read once the parasitics are in.
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
  set clocks propagated
} else {
  set clocks "ideal"
}
read_constraints
if {![info exists ::env(SPEF)]} {
  estimate_parasitics -placement
}

# Fold a pin or port name to its register or port class.
proc class_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
  }
  # drop the pin, the flop's type suffix and every index
  regsub {/[^/]+$} $name {} name
  regsub {\$_[A-Za-z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Cell delay, wire delay, cell count and Vt counts of one path.
proc path_figures {path_end} {
  set cell 0.0
  set wire 0.0
  set cells 0
  set vts [dict create L 0 R 0 SL 0 other 0]
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delta [expr {$arrival - $previous}]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne "" && [get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $delta}]
        incr cells
        set ref [get_property $inst ref_name]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
          dict incr vts $vt
        } else {
          dict incr vts other
        }
      } else {
        set wire [expr {$wire + $delta}]
      }
    }
    set previous $arrival
  }
  return [list $cell $wire $cells $vts]
}

# the worst and total slack first, since a new search frees the path list
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set path_ends [find_timing_paths -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} {
  puts "path_classes: FAIL, no setup path found in $database"
  exit 1
}

# group by class, keeping the worst path of each (the list is sorted)
set order {}
set classes [dict create]
foreach path_end $path_ends {
  set class "[class_name [get_property $path_end startpoint]] -> [class_name [get_property $path_end endpoint]]"
  if {![dict exists $classes $class]} {
    lappend order $class
    dict set classes $class [list 0 $path_end]
  }
  dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
}

set out [open $out_name w]
puts $out "path_classes: $level, $database, corner slow, mode func, SDC $::env(SDC)"
puts $out "parasitics: $parasitics; clocks: $clocks"
puts $out [format "setup wns %.1f ps, tns %.1f ps; %d endpoints read, %d classes" \
  $wns $tns [llength $path_ends] [llength $order]]
puts $out ""
puts $out [format "%-8s %9s %6s %9s %9s  %-16s %s" slack_ps endpoints cells cell_ps wire_ps "Vt L/R/SL/other" class]
foreach class $order {
  lassign [dict get $classes $class] count path_end
  lassign [path_figures $path_end] cell wire cells vts
  puts $out [format "%8.1f %9d %6d %9.1f %9.1f  %-16s %s" [get_property $path_end slack] $count $cells $cell $wire \
    "[dict get $vts L]/[dict get $vts R]/[dict get $vts SL]/[dict get $vts other]" $class]
}

foreach class [lrange $order 0 [expr {$detail_count - 1}]] {
  lassign [dict get $classes $class] count path_end
  puts $out "\nworst path of $class"
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_cells -quiet -of_objects $pin]
    set ref [expr {$inst eq "" ? "port" : [get_property $inst ref_name]}]
    set delta [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    puts $out [format "  %8.1f %7.1f  %-6s %-24s %s" $arrival $delta [get_property $pin direction] $ref [get_full_name $pin]]
    set previous $arrival
  }
  puts $out [format "  slack %.1f ps" [get_property $path_end slack]]
}
close $out
puts "path_classes: wrote $out_name, [llength $order] classes"
