# settings of the low-power layout of the compact derivative (serpens_cpb_compact_lp), sourced by
# flow/settings.tcl after the compact derivative's, which they extend. The function is release 2.1's
# with each SRAM clocked through a clock gate of its own; outline, pins, supply straps and spare
# cells are release 2.0's.

# SRAM clock gates
set sram_clock_gates 1
