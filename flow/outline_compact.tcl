# settings of the compact derivative (serpens_cpb_compact), sourced by flow/settings.tcl after
# release 1.0's, which they override. The function is release 1.2's; clocks, ports and budgets are
# the 1.125 GHz block's. The outline, pin order, supply straps and spare cells are its own.

# outline
# from measured area (specification, "Compact derivative"): release 1.0 placed 34,877 um2
# of cells and SRAMs in its final layout, and the derivative adds about 1% of the cell area in
# spare cells. The SRAM columns keep release 1.0's strips and channel, so the width drops only in
# the east strip (90.5 to 66.1 um) and the height only under the columns (105.0 to 71.0 um):
# core 224.640 x 260.010 um (4,160 sites by 963 rows), die 226.800 x 262.170 um = 59,459 um2,
# 79.9% of release 1.0's 74,405 um2, aspect 1.16.
set core_width 224.640
set core_height 260.010
set die_width 226.800
set die_height 262.170

# release 1.0's flow stops above 60%, a figure chosen for a core that was fixed before the netlist
# was. The derivative's core is sized from the measured area to about 60% at the end, and its
# check allows 65%: five points above that, about a quarter of the cell area, for repair growth
# beyond the estimate.
set utilization_ceiling 0.65

# pins
set pin_order flow/pin_order_compact.tsv

# power grid
# the same current in 80% of the area, against 1.39% per rail: the M7 straps at the grade's 10 um
# pitch, which took release 1.1 from 1.28/1.39% to 0.95/1.02%
set m7_strap_pitch 10.0

# spare cells
# about 1% of the cell area: a group of eleven gates and a tie cell every 15 um, a flop in every
# fourth group
set spare_pitch 15.0

# counter gate enables
# the derivative's own clock report on its first layout (run record Compact derivative, layout 1)
# gives 53.4 to 53.8 ps at SS from a counter gate's clock input to its 32 registers, against 79 ps
# in release 1.0
set gate_lag 54
