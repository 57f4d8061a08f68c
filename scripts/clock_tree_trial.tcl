# Builds a trial clock tree on the placed database, for the clock report to judge.
# The tree is built as the clock tree stage builds it, with the SRAM clock pins left off it, but
# with the buffer list, the tree builder's options and an optional root buffer taken from the
# environment: TRIAL_BUFFERS, TRIAL_OPTIONS and TRIAL_ROOT ("x y" in um). Nothing is repaired.
# Where the settings give clock_tap_splits, the trunk and taps are built as the stage builds them
# and the tree builder runs below the taps. TRIAL_SETTINGS names a file of settings read last.
source flow/settings.tcl
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
  source $::env(TRIAL_SETTINGS)
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/place/$design.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    [$inst findITerm clk] disconnect
  }
}

if {[info exists clock_tap_splits]} {
  source scripts/clock_trunk.tcl
} else {
  if {$::env(TRIAL_ROOT) ne ""} {
    insert_buffer -net [[$block findBTerm clk] getNet] -buffer_cell BUFx16f_ASAP7_75t_SL \
      -location $::env(TRIAL_ROOT) -buffer_name trial_root -net_name trial_root
    detailed_placement
  }
  clock_tree_synthesis -buf_list $::env(TRIAL_BUFFERS) -root_buf BUFx16f_ASAP7_75t_SL {*}$::env(TRIAL_OPTIONS)
}
write_db $::env(TRIAL_DB)
write_def [file rootname $::env(TRIAL_DB)].def
puts "clock tree trial: [llength [get_cells clkbuf*]] tree buffers, written to $::env(TRIAL_DB)"
