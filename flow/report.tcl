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
source flow/check_setup.tcl
check_setup_clean $stage $setup_check

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/$stage/setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/$stage/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage/electrical.rpt
source flow/gate_enable.tcl
report_gate_enables $stage $build/$stage/gate_enable.rpt 1
puts [format "%s: wns %.1f ps, tns %.1f ps at SS in func, ideal clocks" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_design_area
