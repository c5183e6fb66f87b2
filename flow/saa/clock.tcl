# saa clock tree

source flow/common/partition_clock.tcl

# insertion target at SS, from the core_clk pin to the mean register clock pin
# The front sets it, since its pin hangs straight on the root, about 105 ps
# from the port, and its registers arrive about 330 ps after the pin. The
# delay chain ahead of the register tree brings the top's registers there.
set clock_insertion_target 440

# buffers
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Leaf clusters of up to 20 clock pins within 30 um. The registers fill a
# strip 27 um wide and 265 um tall, where 30-pin clusters left the tree
# builder two levels, the second split across the strip, and each branch
# buffer reached a dozen leaves over 90 um (leaf inputs at 148 ps, spread
# 55 ps at SS). At 20 pins it adds a level along the strip (103 ps, 38 ps).
set clock_cluster_size 20
set clock_cluster_diameter 30

# clock gates
set clock_gate_region 50

# trunk and partition clock pins
# The partition pins come off the clock net, so that the tree builder
# buffers only the registers east of the partitions, and hang after the tree
# on a BUFx16f beside each pin. A register within a channel width of the
# bank column's east edge joins the tree. Registers further west are hung in
# groups, like the partition pins.
set clock_partitions {saa_front saa_bank}
set clock_register_margin $channel_width
set clock_spine_buffer BUFx16f_ASAP7_75t_L
set clock_group_distance 20
set clock_group_driver BUFx8_ASAP7_75t_L
set clock_tap_reach 200

# The front's pin hangs on the root with no chain buffer, 107 um away, and
# reaches its driver at 75 ps of slew at SS. The spacing allows that wire.
set clock_chain_spacing 110

# The delay chain ahead of the register tree is sized in LVT BUFx4 of about
# 26 ps at SS. Swapping one to SLVT then takes about 4 ps off at SS and 1 ps
# at FF, which trims the mean at one corner against the other.
set clock_delay_buffers {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set clock_delay_count 3

# The partition chains use SLVT buffers, whose delay grows from FF to SS by
# 1.56 times, close to the top's tree (1.55). With the LVT BUFx4, at 1.71,
# the longest chain was on time at SS and 24 ps early at FF.
set clock_partition_chain_buffer BUFx4_ASAP7_75t_SL

# window SRAM clock pins, hung as in the bank
set clock_hung_macros {fakeregfile_64x64}
set clock_macro_driver BUFx16f_ASAP7_75t_L
set clock_chain_buffer BUFx4_ASAP7_75t_L
set clock_macro_lead 30

# The core reset synchronizer's last stage drives the resets of the front's
# and the banks' registers across the die, through a dozen buffers, and was
# clocked 42 ps after the mean, which cost flat timing 40 ps of setup into the
# front's tables (r12). It is taken off the tree and hung on an earlier tap,
# a lead before the mean register arrival. Its first stage stays on the tree,
# and the partitions' hold on the reset rests on the wire across the die.
set clock_early_registers {u_core_reset_sync.stage2*}
set clock_early_lead 60
set clock_early_driver BUFx4_ASAP7_75t_L

# take the partition pins and the early registers off, and build the trunk
proc clock_before_tree {} {
  buffer_test_ports
  set ::early_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::clock_early_registers {
      if {[string match $pattern [$inst getName]]} {
        set iterm [$inst findITerm CLK]
        lappend ::early_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  if {[llength $::early_pins] != [llength $::clock_early_registers]} {
    error "clock: found [llength $::early_pins] registers for $::clock_early_registers"
  }
  set ::partition_pins [detach_partition_clock_pins $::clock_partitions]
  set ::clock_trunk [build_clock_trunk core_clk $::partition_pins $::clock_register_margin \
    $::clock_root_buffer $::clock_spine_buffer $::clock_delay_buffers $::clock_delay_count \
    $::clock_group_distance $::clock_group_driver]
  set ::clock_tree_nets [concat [[dict get $::clock_trunk register_net] getName] [other_clock_nets core_clk]]
}

# Buffer the test inputs here, after the scan stitch, because buffer_ports
# leaves out the inputs that the functional SDC holds by case analysis, and
# the stitch joins shift-enable pins to the port net itself. The detailed
# placement after the tree legalizes the buffers.
proc buffer_test_ports {} {
  foreach port {scan_en scan_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${port}_buffer -net_name ${port}_buffered
    puts "saa: buffered $port, which drove [llength $loads] pins"
  }
}

# hang the partition pins and channel registers
proc clock_after_tree {} {
  set ::partition_loads [balance_partition_clocks core_clk $::clock_trunk $::partition_pins \
    $::clock_macro_driver $::clock_partition_chain_buffer $::clock_chain_spacing $::clock_tap_reach]
  estimate_parasitics -placement
  hang_macro_clock_pins $::early_pins core_clk $::clock_early_driver $::clock_chain_buffer \
    $::clock_early_lead clkbuf_early
}

# report the partition pins against their targets
proc clock_report {} {
  report_partition_clocks core_clk $::partition_loads $::build_dir/reports/4_cts.partition_clock.rpt
}
