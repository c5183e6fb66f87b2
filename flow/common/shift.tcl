# Scan shift repair, after the clock tree

source flow/common/setup.tcl

read_db $build_dir/4_1_cts.odb
set_cell_padding
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_wire_rc -clock -layer M5
set_dont_use_cells
# Free the kit's delay cells for hold repair. An HB4xp67 gives about two and a
# half times the delay of a BUFx2 at FF in 1.4 times its width.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
puts [format "shift: before repair, setup wns %.1f ps, hold wns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Buffer scan_en and repair hold on the shift paths. In functional mode
# scan_en is held at 0, so neither was repaired there. The scan hops get 5 ps
# more than the level's margin, because they are repaired here alone, before
# routing, which took up to 6 ps from them on the bank.
repair_design {*}[repair_design_options]
repair_timing -setup -max_passes 5

# Leave every endpoint but SI, SE and scan_out out of the hold repair.
# Functional paths have the same clock, uncertainty and zero minimum input
# delays in both modes and were repaired in functional mode. Repaired here
# with the wider margin, the front's reset input took a 110 ps delay cell
# that broke functional setup.
set functional_endpoints {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {SI SE}} {
    lappend functional_endpoints $pin
  }
}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend functional_endpoints $port
  }
}
set_false_path -hold -to $functional_endpoints
repair_timing -hold -hold_margin [expr {$hold_margin + 5}] -max_buffer_percent 30

# Legalize, and leave every cell in its row's orientation. optimize_mirroring
# does not repeat from run to run, and routing legalizes the cells again.
if {[catch {detailed_placement} message]} {
  write_stage 4_cts_failed
  error $message
}
check_placement -verbose
estimate_parasitics -placement

write_stage 4_cts
write_def $build_dir/4_cts.def
puts [format "shift: after repair, setup wns %.1f ps, hold wns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
