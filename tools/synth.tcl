source flow/settings.tcl
set out_dir $build/synth
file mkdir $out_dir

# libraries
# the first Liberty file sets the time unit (ps), and the SRAM view in ns goes last
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use
set_thread_count $::env(THREADS)

# sources
read_rtl -top $design -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# register handling
# registers keep their names and polarity for the scan swap, the equivalence check and the
# crossing checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# synthesis plans for 5% more late derate than layout, which leaves room for the wires that
# placement adds to the estimate
set_timing_derate -late 1.10

synthesize -stages $out_dir/stages

# results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$design.v
write_register_record $out_dir/registers.tsv
