source flow/settings.tcl
source flow/backend.tcl
set out $build/final
file mkdir $out

read_db $build/eco/$design.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# fill
# the ECO fills its own rows, so this only closes gaps that a later edit left
filler_placement $fill_cells
global_connect
check_placement

# final checks
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "final: $unplaced instances are not placed"
}
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

drt::check_drc -output_file $out/drc.rpt
set report [open $out/drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "final: $markers router markers"

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_cells $out/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area
report_stage final
