source flow/settings.tcl
source flow/backend.tcl
set eco_dir $::env(ECO_DIR)
set out $eco_dir/final

# patched layout with the new routing
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/spliced.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# spares held again
# the DEF carries no dont_touch, so the gates, tie cells and tie nets that held it before the change
# take it again, those that the change used among them
set held [open $out/dont_touch.txt]
set cells 0
set nets 0
foreach line [split [read $held] "\n"] {
  lassign [split $line "\t"] kind name
  switch $kind {
    cell {
      [$block findInst $name] setDoNotTouch 1
      incr cells
    }
    net {
      [$block findNet $name] setDoNotTouch 1
      incr nets
    }
  }
}
close $held
set used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]] || [[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"} {
      incr used
    }
  }
}
puts "eco2 finish: after, $cells spare cells and $nets tie nets dont_touch, $used spare gates in use"

# final checks
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas
drt::check_drc -output_file $out/drc.rpt
set report [open $out/drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco2 finish: $markers router markers"

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_cells $out/$design.v

# timing on the router's extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# the new read path, from the address registers through the spares into the holding register
set spares [get_cells -quiet [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[string match spare_* $name] && ![[$inst getMaster] isSequential] && [llength [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" ? 1 : [continue]}
  }]] ? $name : [continue]}
}]]
report_checks -path_delay max -scenes ss -through $spares -group_path_count 4 -format full_clock_expanded \
  > $out/read_path.rpt
report_checks -path_delay min -scenes ff -through $spares -group_path_count 4 -format full_clock_expanded \
  > $out/read_path_hold.rpt
foreach side {max min} scene {ss ff} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -through $spares -format slack_only}
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  puts [format "eco2 finish: read path through the spares, %s slack %s ps at %s" \
    [expr {$side eq "max" ? "setup" : "hold"}] [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}] \
    [string toupper $scene]]
}
report_stage "eco2 finish"
