# Fill and final database

source flow/common/setup.tcl

read_db $build_dir/5_eco.odb

# lay a partition's supply pins where the top's straps land
if {$level in {saa_front saa_bank}} {
  source flow/common/supply_pins.tcl
}

# Fill every empty site with plain filler cells of each Vt, which the placer
# matches to the implant of the cells beside each gap. Decap cells are left
# out, because their M1 can break spacing to wires that are already routed.
set fillers {}
foreach vt $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Stream the GDS with KLayout and the platform's layer map, merging the cell
# layouts and those of hardened partitions. The technology file is a run-time
# copy whose LEF paths count from the DEF's folder, as KLayout reads them.
# The GDS and the SPEF then take fixed dates, so that a rebuild repeats them
# byte for byte. The fakeregfile SRAMs have no layout, so their cells may
# stay empty.
proc stream_gds {} {
  global build_dir platform_dir vt_flavors macro_lefs macro_gds level
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavors {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs {*}[dict values $macro_lefs]
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $build_dir >@ stdout 2>@ stderr
  set gds_files {}
  foreach vt $vt_flavors {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  lappend gds_files {*}[dict values $macro_gds]
  set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
  exec klayout -zz -rd design_name=$level -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  exec python3 flow/common/fixed_dates.py gds $build_dir/6_final.gds >@ stdout
  puts "wrote $build_dir/6_final.gds"
}

global_connect

# Take out the supply vias whose metal overhangs the strap they land on
# (flow/common/strap_vias.tcl says where pdngen lays them)
source flow/common/strap_vias.tcl
remove_overhanging_vias

# Grow the M3 pads of the grid's via stacks where a short end faces a wire
# closer than the kit's design rule manual asks (flow/common/pad_spacing.py
# says which rule and why), on a first GDS of this database
write_def $build_dir/6_final.def
stream_gds
source flow/common/pad_growth.tcl
grow_pads $build_dir/6_final.gds $level $build_dir/reports/pad_spacing.txt

# Write the database and the DEF before extraction, which drops the router's
# patches from the database.
write_stage 6_final
write_def $build_dir/6_final.def

# write the netlist without fill and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/6_final.v
stream_gds

# extract parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
if {![file exists $build_dir/6_final.spef]} {
  error "$level: extraction wrote no SPEF"
}
exec python3 flow/common/fixed_dates.py spef $build_dir/6_final.spef >@ stdout
puts "wrote $build_dir/6_final.spef"

# Report the final stage at SS in functional mode. The fill is taken out of
# this session first (the database is already written), so that the area
# report counts cells, taps and macros alone.
remove_fillers
read_corners slow
set ::clock_tree_built 1
read_spef $build_dir/6_final.spef
read_constraints
set report_stage 6_final
source flow/common/report.tcl
