# settings of the deep derivative (serpens_cpb_deep), sourced by flow/settings.tcl after release
# 1.0's, which they override. The function is release 3.0's with sixteen resident slots; clocks,
# ports and budgets are the 1.125 GHz block's. The SRAMs (fakeram7_256x256), outline, floorplan,
# pin order, supply straps and spare cells are its own.

# SRAM
set macro_lefs [list $platform/lef/fakeram7_256x256.lef]
set macro_master fakeram7_256x256
set slow_libs [lmap lib $slow_libs {string map {fakeram7_64x256 fakeram7_256x256} $lib}]

# SRAM clock gates, as in release 3.0
set sram_clock_gates 1

# pins
set pin_order flow/pin_order_deep.tsv

# power grid
set m7_strap_pitch 10.0

# spare cells
# about 1% of the cell area, as in release 2.0: a group of eleven gates and a tie cell every 15 um,
# a flop in every fourth group
set spare_pitch 15.0

# counter gate enables: release 2.0's figure until the derivative's own clock report gives one
set gate_lag 54

# the outline and floorplan are set by the trial (run record Deep derivative)
set utilization_ceiling 0.65
