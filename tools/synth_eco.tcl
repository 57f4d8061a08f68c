source flow/settings.tcl
set out_dir $build/synth
file mkdir $out_dir

# libraries
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use
set_thread_count $::env(THREADS)

# sources
# the patched copy of the RTL, built with the settings of the release that the change goes into
read_rtl -top $design -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# register handling
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
set_timing_derate -late 1.10

synthesize -stages $out_dir/stages

# results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_checks -to [get_pins -hierarchical {*g_counter*u_gate*u_icg/ENA}] -group_path_count 6 -format full \
  > $out_dir/gate_enable.rpt
write_netlist $out_dir/$design.v
write_register_record $out_dir/registers.tsv
