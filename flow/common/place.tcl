# Placement stage

source flow/common/setup.tcl

read_db $build_dir/2_pdn.odb
set_cell_padding
read_corners slow
read_constraints
set_wire_parasitics
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# place globally, timing and routability driven
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# stitch the scan chains by location
if {[info commands saa_scan_stitch] eq "" && [file exists flow/common/scan.tcl]} {
  source flow/common/scan.tcl
}
if {[info commands saa_scan_stitch] ne ""} {
  saa_scan_stitch $build_dir/scan_chains.txt
} else {
  puts "WARNING: saa_scan_stitch is not defined: this run of $level has no scan chains"
}

# Buffer the ports only now. Before the stitch the scan inputs drive nothing
# and get no buffer, and the stitch would remove the buffers of the tied scan
# outputs under the resizer, which then crashes in repair_design.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Stop on an endpoint that the SDC leaves unconstrained.
if {![check_setup -verbose -unconstrained_endpoints]} {
  write_stage 3_place_failed
  error "$level: check_setup finds unconstrained endpoints"
}

# repair slew and load, then setup at SS
estimate_parasitics -placement
repair_design {*}[repair_design_options]
estimate_parasitics -placement
repair_timing -setup -setup_margin [setup_margin place] -repair_tns 100 -max_passes 10

# Lift the partial blockages over the SRAM pin channels, because the detailed
# placer takes them as hard and the hold buffers will need the room.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize, and leave every cell in its row's orientation, because
# optimize_mirroring breaks its ties in pointer order and does not repeat.
if {[catch {detailed_placement} message]} {
  write_stage 3_place_failed
  error $message
}
check_placement -verbose
estimate_parasitics -placement

write_stage 3_place
write_def $build_dir/3_place.def

set report_stage 3_place
source flow/common/report.tcl
