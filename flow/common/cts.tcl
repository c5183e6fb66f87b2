# Clock tree stage

source flow/common/setup.tcl
source flow/common/clock_util.tcl
source flow/$level/clock.tcl

read_db $build_dir/3_place.odb
set_cell_padding
read_corners {slow fast}
read_constraints
set_wire_parasitics
set_dont_use_cells
# Free the kit's delay cells for hold repair. An HB4xp67 gives about two and a
# half times the delay of a BUFx2 at FF in 1.4 times its width.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Estimate clock wires on M5, where the tree is routed, and not at the
# platform's mean of 51 ohm/um, which overstates them by half.
set_wire_rc -clock -layer M5

# take the SRAM clock pins off the clock nets
set detached {}
foreach master $clock_hung_macros {
  lappend detached {*}[detach_macro_clock_pins $master]
}

# split clock gates whose registers spread over more than one region
if {$clock_gate_region > 0} {
  split_clock_gates $clock_gate_region
}

# size the gates, and leave a gate that clocks its registers straight unbuffered
if {[info exists clock_gate_master]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
    }
  }
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[info exists clock_gate_direct] && $clock_gate_direct && [llength $gates]} {
  set_cts_config -skip_nets [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]]
}

# run the level's own steps ahead of the tree
if {[info procs clock_before_tree] ne ""} {
  clock_before_tree
}

# Build the tree. The dummy loads stay out, because with the fast corner
# loaded the tree builder finds no layout for them (CTS-0118). A level with a
# trunk of its own names the nets below it, or the trunk is buffered again.
set tree_nets {}
if {[info exists clock_tree_nets]} {
  set tree_nets [list -clk_nets $clock_tree_nets]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load {*}$tree_nets
set_propagated_clock [all_clocks]

# buffer a clock port that lies far from its tree
if {[info exists clock_port_spacing]} {
  foreach port $clock_ports {
    buffer_clock_port $port $clock_root_buffer $clock_port_spacing
  }
}
estimate_parasitics -placement

# bring the registers behind clock gates that clock them straight to the others
if {[info exists clock_gate_direct] && $clock_gate_direct} {
  balance_gated_branch core_clk $clock_gate_delay_buffer
}

# run the level's own steps after the tree
if {[info procs clock_after_tree] ne ""} {
  clock_after_tree
  estimate_parasitics -placement
}

# hang the SRAM clock pins on the register tree
if {[llength $detached]} {
  hang_macro_clock_pins $detached core_clk $clock_macro_driver $clock_chain_buffer $clock_macro_lead
}

# restitch the scan chains in the order of the tree
source flow/common/scan_order.tcl
saa_scan_restitch $build_dir/scan_chains.txt
detailed_placement

# Read the SDC again, so that the port budgets count from the mean register
# arrival of the tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $build_dir/reports/4_cts.clock.rpt
if {[info procs clock_report] ne ""} {
  clock_report
}
set mean [sta::time_sta_ui [mean_register_arrival core_clk]]
puts [format "clock: core_clk insertion %.1f ps at SS, target %d ps" $mean $clock_insertion_target]

# repair slew and load, then setup at SS and hold at both corners
repair_design {*}[repair_design_options]
repair_timing -setup -setup_margin [setup_margin cts] -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# Legalize, and leave every cell in its row's orientation. optimize_mirroring
# ranks its candidates in pointer order, so two runs mirrored different cells,
# and the next detailed_placement turns the cells back in any case.
if {[catch {detailed_placement} message]} {
  write_stage 4_1_cts_failed
  error $message
}
check_placement -verbose
estimate_parasitics -placement

write_stage 4_1_cts
puts [format "4_1_cts: setup wns %.1f ps, hold wns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
