source flow/settings.tcl
source flow/backend.tcl
set out $build/route
file mkdir $out

read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# the route must end without overflow, so there is no -allow_congestion
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage repair

# fill
# decaps go in ahead of detailed routing, which then routes around their M1 shapes
filler_placement $fill_cells
global_connect
check_placement
write_db $out/global.odb

# detailed route
# the kit has no antenna rules and no diode, so check_antennas stands in for a repair
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas

write_db $out/$design.odb
write_def $out/$design.def

# the extraction comes after the database is written, because it drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_latency -scenes ss
report_stage route
