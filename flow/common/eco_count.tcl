# ECO cell count against the routed base

source flow/common/setup.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# read the base's cells, as the ECO stage listed them
set base [dict create]
set file [open $build_dir/eco_base_cells.txt]
while {[gets $file line] >= 0} {
  dict set base [lindex $line 0] [lrange $line 1 end]
}
close $file

# Compare every cell but fill and taps, which the stage places again
set added {}
set resized {}
set moved {}
set kept [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base $name]} {
    lappend added "$name $master"
    continue
  }
  dict set kept $name 1
  lassign [dict get $base $name] base_master x y orient
  if {$base_master ne $master} {
    lappend resized "$name $base_master $master"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved "$name [$inst getLocation] from $x $y"
  }
}
set removed {}
foreach name [dict keys $base] {
  if {![dict exists $kept $name]} {
    lappend removed "$name [lindex [dict get $base $name] 0]"
  }
}

# Write the lists, then hold the added and moved cells to the budget
set report [open $build_dir/reports/eco_cells.rpt w]
foreach {title cells} [list added $added removed $removed resized $resized moved $moved] {
  puts $report "# [llength $cells] cells $title"
  foreach cell $cells {
    puts $report $cell
  }
}
close $report
set budget 300
set count [expr {[llength $added] + [llength $moved]}]
puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %d added or moved of %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] $count $budget]
if {$count > $budget} {
  error "$level: the ECO adds or moves $count cells, over its budget of $budget (see $build_dir/reports/eco_cells.rpt)"
}
