# Flat timing across the levels

set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "saa"}]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$build_dir/checks/flat_timing"}]
# FLAT_REVISION=eco reads the ECO revision: the routed ECO databases of the
# top and the bank, with the front that both revisions share.
set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : "base"}]
set folders [dict get {
  base {saa saa saa_front saa_front saa_bank saa_bank}
  eco {saa saa_eco saa_front saa_front saa_bank saa_bank_eco}
} $revision]
proc folder {level} {
  return $::build_dir/[dict get $::folders $level]
}
set session ${top}_${mode}_$corner
if {$revision ne "base"} {
  set session ${top}_${revision}_${mode}_$corner
}
file mkdir $out_dir
file delete -force $out_dir/$session.summary
puts "flat_timing: $top ($revision revision) in mode $mode at the $corner corner"

# Stop the session with a failure that the make loop can see
proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# Levels read into the session, partitions first
set levels [dict get {saa {saa_front saa_bank saa} saa_front saa_front saa_bank saa_bank} $top]
foreach level $levels {
  foreach kind {v spef} {
    if {![file exists [folder $level]/6_final.$kind]} {
      fail "[folder $level]/6_final.$kind is missing"
    }
  }
}
set sdc constraints/$top/$mode.sdc
if {![file exists $sdc]} {
  fail "$sdc is missing"
}

# Read the cells of every Vt and both SRAMs at this corner alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
set srams {fakeregfile_128x64 fakeregfile_64x64}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

# Link the final netlists as one design
foreach level $levels {
  read_verilog [folder $level]/6_final.v
  puts "flat_timing: read [folder $level]/6_final.v"
}
link_design $top

# Partition copies by level, and every level's copies with the top as ""
set copies {}
foreach level [lrange $levels 0 end-1] {
  set found [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $found]} {
    fail "$top has no instance of $level"
  }
  dict set copies $level [lmap copy $found {get_full_name $copy}]
}
set instances [concat {""} {*}[dict values $copies]]

# Read the top's parasitics, then those of each partition copy under its instance
proc read_parasitics {} {
  read_spef [folder $::top]/6_final.spef
  dict for {level names} $::copies {
    foreach name $names {
      read_spef -path $name [folder $level]/6_final.spef
    }
  }
}

# Read the parasitics ahead of the SDC, so that at_mean_arrival measures
# the extracted clock tree, as in the sign-off
read_parasitics
puts "flat_timing: read the parasitics of every level"

# Hold the partitions' clock entries and the SRAMs' register clock pins at
# 0 while the SDC is read, so that at_mean_arrival averages over the level's
# own registers and picks its reference among them, as the level's sign-off
# does by skipping every macro. Left to itself in the flat session, the
# helper took the mean of all 20,918 clock pins of run r12 and picked an
# SRAM in a bank.
set held {}
foreach instance [lrange $instances 1 end] {
  set entries {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend entries $pin
    }
  }
  if {![llength $entries]} {
    fail "found no clock entry inside $instance to hold while the SDC is read"
  }
  lappend held {*}$entries
}
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile_*" *] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin is_register_clock]} {
      lappend held $pin
    }
  }
}
if {[llength $held]} {
  set_case_analysis 0 $held
}

# The top's SDC names its ports alone, so it serves the flat design as it is
set ::clock_tree_built 1
source $::env(SIGNOFF_SDC_TCL)
read_sdc $sdc
if {[llength $held]} {
  unset_case_analysis $held
}
puts "flat_timing: held [llength $held] clock pins at 0 while $sdc was read"

# Check that every reference lies among the level's own registers
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set name [get_full_name $pin]
  foreach instance [lrange $instances 1 end] {
    if {[string first $instance/ $name] == 0} {
      fail "the port reference of [lindex [split $key ,] 0] is $name, inside $instance"
    }
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $srams} {
    fail "the port reference of [lindex [split $key ,] 0] is the SRAM pin $name"
  }
  puts "flat_timing: ports of [lindex [split $key ,] 0] count from $name"
}

# Derate the bank SRAMs as the top's SDC derates the window SRAMs, because
# both have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Read the parasitics again after the SDC, as the sign-off does, because
# OpenSTA keeps the reduced parasitics that the SDC's arrival queries made
read_parasitics
puts "flat_timing: read the parasitics of every level again after $sdc"

# Count the nets that the SPEF files left unannotated
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers in:\n$annotation"
}
puts "flat_timing: $unannotated unannotated drivers"

# Write the worst paths
set report $out_dir/$session.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $report
puts "flat_timing: wrote $report"

# Read the worst and total negative slack of setup and hold. OpenSTA gives
# an infinite slack, in seconds, where no path is constrained.
set figures {}
set violated {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1.0} {
    fail "no $check path is constrained"
  }
  if {$worst < 0} {
    lappend violated $check
  }
  dict set figures ${check}_wns_ps [format %.1f [sta::time_sta_ui $worst]]
  dict set figures ${check}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Mean core_clk arrival at the registers of each level, midway between early
# and late as at_mean_arrival counts it, with the SRAMs left out
set latencies [::clock_arrival::latencies $srams]
if {![dict exists $latencies core_clk]} {
  fail "core_clk reaches no register"
}
set sums {}
dict for {pin corners} [dict get $latencies core_clk] {
  set name [get_full_name $pin]
  set owner ""
  foreach instance [lrange $instances 1 end] {
    if {[string first $instance/ $name] == 0} {
      set owner $instance
    }
  }
  dict lappend sums $owner [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set lines [list [format "%-10s %-10s %9s %9s %9s" level instance registers mean_ps from_top_ps]]
set means {}
foreach instance $instances {
  if {![dict exists $sums $instance]} {
    fail "core_clk reaches no register of [expr {$instance eq {} ? $top : $instance}]"
  }
  set times [dict get $sums $instance]
  dict set means $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set top_mean [dict get $means ""]
foreach instance $instances {
  set level [expr {$instance eq "" ? $top : [get_property [get_cells $instance] ref_name]}]
  lappend lines [format "%-10s %-10s %9d %9.1f %9.1f" $level [expr {$instance eq "" ? "-" : $instance}] \
    [llength [dict get $sums $instance]] [dict get $means $instance] [expr {[dict get $means $instance] - $top_mean}]]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
set file [open $out_dir/$session.arrival w]
puts $file [join $lines \n]
close $file
foreach line $lines {
  puts "flat_timing: arrival $line"
}
dict set figures arrival_spread_ps [format %.1f $spread]

# Worst setup and hold of each crossing between levels, grouped by port
# prefix and by the levels that it joins. A path from a partition into the
# top is taken through the top's own loads of the partition's outputs, so
# that the paths that go on to another partition are left to that
# partition's row. OpenSTA finds no path through a partition pin and then
# a load of the same net.
proc level_of {pin} {
  if {![get_property $pin is_hierarchical]} {
    return $::top
  }
  get_property [get_cells -of_objects $pin] ref_name
}
if {[llength $instances] > 1} {
  set rows {}
  foreach instance [lrange $instances 1 end] {
    set level [get_property [get_cells $instance] ref_name]
    foreach prefix {upd_ dmp_ win_ cfg_ core_rst_n} {
      foreach pin [get_pins -quiet $instance/$prefix*] {
        set outside [get_pins -of_objects [get_nets -of_objects $pin]]
        if {[get_property $pin direction] eq "input"} {
          foreach other $outside {
            if {$other ne $pin && [get_property $other direction] eq "output"} {
              dict lappend rows [list $prefix [level_of $other] $level] [list $pin]
            }
          }
        } else {
          set loads {}
          foreach other $outside {
            if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
              lappend loads $other
            }
          }
          if {[llength $loads]} {
            dict lappend rows [list $prefix $level $top] [list $pin $loads]
          }
        }
      }
    }
  }
  set lines [list [format "%-10s %-10s %-10s %5s %9s %9s  %s" crossing from to pins setup_ps hold_ps \
    "worst setup path; worst hold path"]]
  foreach key [lsort [dict keys $rows]] {
    lassign $key prefix from to
    set pins {}
    set loads {}
    foreach entry [dict get $rows $key] {
      lappend pins [lindex $entry 0]
      lappend loads {*}[lindex $entry 1]
    }
    set through [expr {[llength $loads] ? $loads : $pins}]
    set slacks {}
    set ends {}
    foreach side {max min} {
      set end [lindex [find_timing_paths -through $through -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} {
        lappend slacks none
        continue
      }
      lappend slacks [format %.1f [sta::time_sta_ui [$end slack]]]
      lappend ends "[get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"
    }
    lappend lines [format "%-10s %-10s %-10s %5d %9s %9s  %s" [string trimright $prefix _] $from $to \
      [llength $pins] {*}$slacks [join $ends "; "]]
  }
  set file [open $out_dir/$session.crossings w]
  puts $file [join $lines \n]
  close $file
  foreach line $lines {
    puts "flat_timing: crossing $line"
  }
}

set summary "flat_timing [expr {$revision eq "base" ? $top : "${top}_$revision"}] $mode $corner [join $figures { }] unannotated $unannotated"
set file [open $out_dir/$session.summary w]
puts $file $summary
close $file
puts $summary

set problems {}
if {[llength $violated]} {
  lappend problems "[join $violated { and }] slack is negative in mode $mode at the $corner corner"
}
if {$unannotated > 0} {
  lappend problems "$unannotated drivers have no parasitics"
}
# The levels' means must lie within 45 ps (5% of the 909 ps period) of each
# other, because the port budgets of every level count from its own mean
# arrival.
if {$spread > 45.0} {
  lappend problems [format "the levels' mean core_clk arrivals differ by %.1f ps, more than 45 ps" $spread]
}
if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "flat_timing: PASS"
