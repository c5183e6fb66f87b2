# Partition clock pin slews

# Input slew (ps) at each partition's core_clk pin in the routed top, by
# corner, as read by scripts/clock_pin_slew.tcl. The views give the
# partition's clock port this slew, and that script holds the routed top to
# it within its tolerance. The front's figures come from the routed top of
# run r15 and read within 0.05 ps of it again in run r19. The bank's come
# from banks 1 to 3 of the routed top of run r19 (19.12 to 19.14, 14.26 to
# 14.27 and 11.80 to 11.81 ps), whose pins had grown 1.1 to 1.7 ps from
# r15's 17.4, 12.9 and 10.7 ps at 909 ps; bank 0 read 25.1 ps there because
# a chain of the early reset register hung on its pin's net, which the tree
# no longer allows.
set clock_pin_slews {
  saa_front {slow 12.7 typical 9.1 fast 7.7}
  saa_bank {slow 19.1 typical 14.3 fast 11.8}
}
