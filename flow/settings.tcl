set design serpens_cpb
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_64x256.lef]
set macro_master fakeram7_64x256

set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform/lib/NLDM/fakeram7_64x256.lib

# synthesis
# DFFHQx4 has no scan twin, and the other flops, latches and scan flops have no place before the
# scan swap
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF*}
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICGx*DC*}

# floorplan
# the outline was frozen at RTL freeze and is fixed for every grade: core 249.048 x 294.030 um in a
# die of 251.208 x 296.190 um. The floorplan reports the utilization that the netlist expects in it.
set site asap7sc7p5t
set core_width 249.048
set core_height 294.030
set core_margin 1.08
set die_width 251.208
set die_height 296.190
set utilization_ceiling 0.60

# cells grow by the scan flops (0.073 um2 each over a plain flop) and then by the clock tree
# and repair, taken as 15% on top
set scan_growth_per_flop 0.0729
set layout_growth 1.15

set west_strip 20.0
set center_channel 72.0
set least_east_strip 41.0
set pin_keepout 10.0
set pin_channel 5.0
set macro_halo 2.0
set macro_grid 0.048
# stacked banks keep a gap, because the pins next to a shared edge break M4 spacing
set bank_gap 0.96

# pins
# the pin order keeps the south pins within this span from the west edge
set pin_order flow/pin_order.tsv
set south_pin_span 90.0

# power grid
# M7 straps between the M6 straps and the M8 mesh
set m7_strap_pitch 20.0

# counter gate enables
# the tree's lag from the counters' clock gates to the counter flops that feed the saturation
# detect, in ps, which ECO 1's gate-enable constraint takes off the enables' budget
set gate_lag 79

# spare cells
# the pitch in um of the grid of spare-cell groups; empty places none
set spare_pitch ""

# eco
# mean late clock arrival at SS that the ECO brings the port registers of clk to, in ps by the
# router's extraction; empty leaves the tree as built
set port_arrival_target ""

# SRAM clock gates
# with sram_clock_gates each SRAM's clock comes through a clock gate of its own, which the tree step
# places beside the SRAM's clock pin and feeds from the register tree: the cell that it takes and
# a rough figure for its delay at SS in ps. The released blocks have no such gate.
set sram_clock_gates 0
set sram_gate_cell ICGx2_ASAP7_75t_SL
set sram_gate_delay 30.0

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set scan_clocks {clk cfg_clk}
set scan_chains {clk 63 cfg_clk 1}
set scan_first_chain {clk 0 cfg_clk 63}
set max_chain_length 500

# placement
set place_density 0.62

# speed grade
# GRADE names a grade whose period file and settings add to the ones above: the 1.125 GHz block,
# release 1.0, is the build without a grade
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
if {$grade ne ""} {
  source constraints/period_$grade.sdc
  source flow/grade_$grade.tcl
}

# outline
# OUTLINE names a derivative with an outline, floorplan, pin order and grid of its own, whose
# settings add to the ones above: the released blocks are the builds without one
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : ""}]
if {$outline ne ""} {
  source flow/outline_$outline.tcl
}

# variant
# VARIANT names a product of an outline whose settings add to the outline's: lp, the low-power
# layout of the compact derivative (serpens_cpb_compact_lp)
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : ""}]
if {$variant ne ""} {
  source flow/variant_$variant.tcl
}
