# saa_bank power grid

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# lay rails on M1 and M2 and straps on M5 and M6, with supply pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the SRAMs' M4 supply bars with M5 straps, joined to the M6 straps.
# The core grid stops at this grid's halo, which is narrower in y than the
# placement halo, so that the core's M5 straps reach the rails of the rows
# that border each SRAM's placement halo. With the placement halo here the
# straps ended 0.5 um short of the row under each SRAM, whose VSS rail then
# fed a clock buffer through the rails from the channels (0.87% VSS drop in
# the sign-off of the first 909 ps build, run r18).
set sram_grid_halo_y 0.27
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $sram_halo_x $sram_grid_halo_y $sram_halo_x $sram_grid_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
