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

# clock arrival at the port registers
# the top is balanced to release 1.0's clock arrival at the registers that the stream ports
# reach, so a grade brings their mean late arrival at SS back to it. The leaf buffers of those
# registers go from SLVT to LVT, those with the most port registers first, until the mean reaches
# the target. The flavors share their layout, so no wire moves.
if {$port_arrival_target ne ""} {
  set port_pins [dict create]
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni [concat $scan_clocks scan_en]} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output"]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
    dict set port_pins [get_full_name $cell] $clock_pin
  }
  proc port_arrival {port_pins} {
    set sum 0.0
    dict for {name pin} $port_pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [dict size $port_pins]}]
  }
  set leaf_buffers [dict create]
  dict for {name pin} $port_pins {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict incr leaf_buffers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set arrival [port_arrival $port_pins]
  puts [format "eco: %d port registers on %d leaf buffers, mean late clock arrival %.2f ps at SS, target %.2f ps" \
    [dict size $port_pins] [dict size $leaf_buffers] $arrival $port_arrival_target]
  set swapped 0
  foreach {buffer count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $leaf_buffers]] {
    if {$arrival >= $port_arrival_target} break
    set inst [$block findInst $buffer]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} continue
    $inst swapMaster [[ord::get_db] findMaster [string map {_75t_SL _75t_L} $master]]
    incr swapped
    set arrival [port_arrival $port_pins]
  }
  puts [format "eco: %d leaf buffers to LVT, mean late clock arrival %.2f ps at SS" $swapped $arrival]
}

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
