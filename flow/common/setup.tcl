# Session setup

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {L R SL}

source flow/common/geometry.tcl
source flow/$level/config.tcl
source flow/common/floorplan_util.tcl

# Pin the thread count so that every run repeats exactly. The make stage
# passes its own count, which its inputs include.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Read the technology, the cells of every Vt and the level's macros.
proc read_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [dict values $::macro_lefs] {
    read_lef $lef
  }
}

# Return the Liberty files of one corner (slow, typical or fast).
proc liberty_files {corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt $::vt_flavors {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach {master views} $::macro_libs {
    lappend files [dict get $views $corner]
  }
  return $files
}

# Load one corner alone, or several as named STA corners.
# The kit's Liberty puts timing groups on output pins, which OpenSTA skips with
# one warning each (STA-1212), so that message is silenced.
proc read_corners {corners} {
  suppress_message STA 1212
  if {[llength $corners] == 1} {
    foreach file [liberty_files $corners] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Read the level's SDC after the sign-off helper that gives at_mean_arrival.
proc read_constraints {} {
  source $::env(SIGNOFF_SDC_TCL)
  read_sdc $::env(SDC)
}

# Set the wire parasitics of the kit.
# M8 and M9 have no resistance in the platform, which stops the grid analysis
# (PSM-0021), so they get the values of the extraction rules.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Return the options of repair_design: a level may bound its wire length.
proc repair_design_options {} {
  if {[info exists ::max_wire_length]} {
    return [list -max_wire_length $::max_wire_length]
  }
  return {}
}

# Return the setup margin in ps that repair_timing aims for at a stage
# (place, cts or route). A level sets setup_margins to cover what the later
# stages take from setup; without it every repair aims at zero.
proc setup_margin {stage} {
  if {[info exists ::setup_margins] && [dict exists $::setup_margins $stage]} {
    return [dict get $::setup_margins $stage]
  }
  return 0
}

# Pad the level's combinational cells in detailed placement, if it asks,
# so that neighbouring pins leave the router room. Flops, clock gates and
# taps keep no padding.
proc set_cell_padding {} {
  if {![info exists ::detail_padding_sites]} {
    return
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
        dpl::set_padding_master $master $::detail_padding_sites $::detail_padding_sites
      }
    }
  }
}

# Keep the platform's barred cells, scan flops and clock gates out of repair.
# DFFHQx4 has no scan twin, so no flop may be sized into it.
proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Write the stage's database.
proc write_stage {name} {
  write_db $::build_dir/$name.odb
  puts "wrote $::build_dir/$name.odb"
}

file mkdir $build_dir/reports
