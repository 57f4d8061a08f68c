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

# clock tree
# The SRAM gates stay on the clock net, where the tree builder balances them with the register
# gates. Hooked up after the tree, they took nets up to 210 um away in this outline and arrived
# up to 70 ps after the registers' mean. Each register gate moves to the median of its registers
# before the tree is built.
set sram_gates_on_tree 1
set clock_gates_to_registers 1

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

# outline
# The core is sized for about 60% at the end over cells and SRAMs. The trial's synthesis (103,647
# cells, with the sixteen slots) places about 20,100 um2 of cells, and release 3.0 grew 13% from
# placement to its final cell area, so about 22,800 um2 of cells and 25,137 um2 of SRAMs need about
# 79,900 um2 of core. Both candidates of the trial take that core area.
# FLOORPLAN picks the candidate: four_columns (B) or three_sides (A). B is taken, because routed
# it meets setup with margin and its tree reaches the registers earliest.
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "four_columns"}]
set utilization_ceiling 0.65
set die_area_limit 85500.0
set aspect_limit 1.2

# an SRAM's pins are on M4 tracks when its origin is on the 0.048 um grid, and on the grid moved
# by half a pitch when it is mirrored about the x axis (MX, R180), since 84.0 um is a whole number
# of pitches and the pins sit 0.060 um from the edge
proc bank_y {y orient {way floor}} {
  set offset [expr {$orient in {MX R180} ? 0.024 : 0.0}]
  set steps [expr {($y - $offset) / 0.048}]
  set steps [expr {$way eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {0.048 * $steps + $offset}]]
}

switch $floorplan {
  three_sides {
    # 5,108 sites by 1,073 rows, die 277.992 x 291.870 um = 81,138 um2, aspect 1.05
    set core_width 275.832
    set core_height 289.710

    # west strip, west column, center channel, east column, east strip
    set west_strip 24.0
    set east_strip 45.0
    set pair_gap 25.0
  }
  four_columns {
    # 5,488 sites by 1,000 rows, die 298.512 x 272.160 um = 81,243 um2, aspect 1.10
    set core_width 296.352
    set core_height 270.000
    set west_strip 20.0
    set column_channel 15.0
    set center_channel 72.0
  }
  default {
    error "outline: no floorplan $floorplan"
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set bank_pitch [expr {84.0 + $bank_gap}]

# banks and triangle buffer
# Each place is the instance, its orientation and its lower left corner in um. A bank's read data
# pins fill the lower 37 um of its pin edge and its address, enable and clock pins the top 5 um, so
# N puts the read data low and the address high, and MX the other way round. Banks take the
# orientation that brings their 256 read data pins nearer the crossbar, and the scheduler's ten
# address and enable wires a bank cross the rest. MY and R180 turn the pins east.
switch $floorplan {
  three_sides {
    set west_column [expr {$core_margin + $west_strip}]
    set east_column [expr {$core_x1 - $east_strip - 33.25}]
    set middle [expr {($west_column + 33.25 + $east_column) / 2}]
    set top [expr {$core_y1 - 84.0}]
    set macro_places [list \
      u_vb0.u_ram MY $west_column [bank_y $top MY] \
      u_vb1.u_ram MY $west_column [bank_y [expr {$top - $bank_pitch}] MY] \
      u_vb2.u_ram R180 $west_column [bank_y [expr {$top - 2 * $bank_pitch}] R180] \
      u_vb3.u_ram MY [expr {$middle - $pair_gap / 2 - 33.25}] [bank_y $top MY] \
      u_vb4.u_ram R0 [expr {$middle + $pair_gap / 2}] [bank_y $top R0] \
      u_vb5.u_ram R0 $east_column [bank_y $top R0] \
      u_vb6.u_ram R0 $east_column [bank_y [expr {$top - $bank_pitch}] R0] \
      u_vb7.u_ram MX $east_column [bank_y [expr {$top - 2 * $bank_pitch}] MX] \
      u_tb.u_ram R0 [expr {$middle - 33.25 / 2}] [bank_y $core_margin R0 ceil]]

    # the crossbar's channel, between the side columns' pin edges, the triangle buffer and the pair
    set center_box [list [expr {$west_column + 33.25}] 85.104 $east_column 206.784]
  }
  four_columns {
    set outer_west [expr {$core_margin + $west_strip}]
    set inner_west [expr {$outer_west + 33.25 + $column_channel}]
    set inner_east [expr {$inner_west + 33.25 + $center_channel}]
    set outer_east [expr {$inner_east + 33.25 + $column_channel}]
    set top [expr {$core_y1 - 84.0}]
    set lower [expr {$top - $bank_pitch}]
    set macro_places [list \
      u_vb0.u_ram MY $outer_west [bank_y $top MY] \
      u_vb1.u_ram MY $outer_west [bank_y $lower MY] \
      u_vb2.u_ram MY $inner_west [bank_y $top MY] \
      u_vb3.u_ram MY $inner_west [bank_y $lower MY] \
      u_vb4.u_ram R0 $inner_east [bank_y $top R0] \
      u_vb5.u_ram R0 $inner_east [bank_y $lower R0] \
      u_vb6.u_ram R0 $outer_east [bank_y $top R0] \
      u_vb7.u_ram R0 $outer_east [bank_y $lower R0] \
      u_tb.u_ram R0 [expr {$inner_east - 33.25}] [bank_y $core_margin R0 ceil]]

    # the crossbar's channel, between the inner columns' pin edges
    set center_box [list [expr {$inner_west + 33.25}] 102.096 $inner_east $core_y1]
  }
}

# clock tree
# CLOCK_TRUNK=1 builds the project's own trunk (scripts/clock_trunk.tcl) in place of the released
# tree: BUFx12f repeaters at most 100 um apart from the pin to the core center, 2^clock_tap_splits
# taps of an H-tree from there, every clk gate moved to its registers and taken to SLVT, and the
# tree builder below the taps in two steps (the gated nets, then the taps). Its trial trees are
# still later than the released tree's on every placement tried, so it is not the default.
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  set clock_tap_splits 0
  set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
  set clock_trunk_pitch 100.0
  set clock_gate_cell ICGx4_ASAP7_75t_SL
  set clock_gates_to_registers 1
  set clock_tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set clock_tree_options {}
  set clock_tree_steps 2
}
