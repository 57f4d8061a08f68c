source flow/settings.tcl
source flow/backend.tcl
set out $build/eco
file mkdir $out

read_db $build/route/$design.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
report_stage eco_start

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental

# port buffers
# repair can put a gate beside the buffer that the tree stage gave a port, so every port whose
# net still meets a gate other than a buffer or an inverter gets one more
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $scan_clocks} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]] && ![$master isSequential]} {
      set logic 1
    }
  }
  if {!$logic} continue
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name eco_port_buffer \
      -net_name eco_port_buffer
  } else {
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell BUFx4_ASAP7_75t_SL \
      -buffer_name eco_port_buffer -net_name eco_port_buffer
  }
  incr port_buffers
}
puts "eco: $port_buffers port buffers"
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# touched nets
# a net whose cell is new, resized or moved loses its wires, so the router takes it up again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# fill and detailed route
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas

write_db $out/$design.odb
write_def $out/$design.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_stage eco
