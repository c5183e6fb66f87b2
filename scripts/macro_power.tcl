# SRAM power estimates

# The specification's estimates per macro in the workload, in mW (integration
# notes, section Power): 2.5 mW a counter macro and 1.5 mW a window macro at
# 1.0 GHz, scaled to the 909 ps clock (specification, section Speed grades).
# The own drop checks draw these in place of the SRAM Liberty's power, which
# is about twice as high.
set macro_mw [dict create fakeregfile_128x64 2.75 fakeregfile_64x64 1.65]
