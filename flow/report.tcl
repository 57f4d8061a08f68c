source flow/settings.tcl
set stage $::env(STAGE)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/$stage/$design.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# every endpoint constrained, no clock or case missing
set setup_check $build/$stage/check_setup.rpt
check_setup -verbose > $setup_check
# the spare flops (spare_*) have their clocks tied low and wait unconnected: a warning that lists
# only their pins is theirs, and any other line fails the stage
set handle [open $setup_check]
set findings {}
set spare_pins 0
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s+spare_\S+$} $line]} {
    incr spare_pins
    continue
  }
  lappend findings $line
}
close $handle
set header {^Warning: There are ([0-9]+) unclocked register/latch pins\.$}
if {[llength $findings] == 1 && [regexp $header [lindex $findings 0] -> count] && $count == $spare_pins} {
  set findings {}
  puts "$stage: check_setup lists only the $spare_pins unclocked spare flops"
}
if {[llength $findings]} {
  error "$stage: check_setup is not clean, see $setup_check"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/$stage/setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/$stage/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage/electrical.rpt
source flow/gate_enable.tcl
report_gate_enables $stage $build/$stage/gate_enable.rpt 1
puts [format "%s: wns %.1f ps, tns %.1f ps at SS in func, ideal clocks" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_design_area
