source flow/settings.tcl
source flow/backend.tcl
set eco_dir $::env(ECO_DIR)
set out $eco_dir/final
file mkdir $out

# released layout
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/start.spef
read_spef $out/start.spef
report_stage bridge_start

set block [ord::get_db_block]
set db [ord::get_db]

# changed pins, as the cone file names them in the layout
set cone [open $eco_dir/cone/cone.tsv]
set cone_lines [lmap line [split [read $cone] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  split $line "\t"
}]
close $cone
set ::changed_pins [lmap fields $cone_lines {
  if {[lindex $fields 0] ne "end"} continue
  join [lrange $fields 1 2] /
}]
proc report_pins {label} {
  foreach name $::changed_pins {
    set pin [get_pins $name]
    puts [format "bridge: %s %s slack %.1f ps at SS, %.1f ps hold at FF" $label $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
report_pins released

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# new cones
# the cells of each changed pin's cone in the synthesized netlist of the patched RTL are copied
# in with new names, and read the same registers and ports as there
set ::new_cells [dict create]
set ::new_nets [dict create]
set ::touched [dict create]

# sign-off wants a buffer between every port and its logic, so a new cell reads an input through
# the port's buffer, or through a new one where the port meets none
set ::port_buffers 0
proc port_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
        return [$other getNet]
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] "bridge_port_buffer_$::port_buffers"]
  set buffered [odb::dbNet_create $block "bridge_port_net_$::port_buffers"]
  incr ::port_buffers
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  dict set ::touched [$net getName] $net
  return $buffered
}

proc source_net {key} {
  set block [ord::get_db_block]
  switch [lindex $key 0] {
    cell {
      set name [lindex $key 2]
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $block "bridge_net_[dict size $::new_nets]"]
      }
      return [dict get $::new_nets $name]
    }
    register {
      set inst [$block findInst [lindex $key 1]]
      if {$inst eq "NULL"} {
        error "bridge: no register [lindex $key 1] in the layout"
      }
      set net [[$inst findITerm [lindex $key 2]] getNet]
    }
    port {
      set net [port_net [lindex $key 1]]
    }
  }
  if {$net eq "NULL"} {
    error "bridge: no net at $key"
  }
  dict set ::touched [$net getName] $net
  return $net
}

set old_nets {}
foreach fields $cone_lines {
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "bridge_[dict size $::new_cells]"]
      dict set ::new_cells $name $inst
    }
    pin {
      lassign $fields kind name pin
      set net [source_net [lrange $fields 3 end]]
      [[dict get $::new_cells $name] findITerm $pin] connect $net
    }
    end {
      # a scan flop keeps its SI and SE, and only its D changes
      lassign $fields kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "bridge: no $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [source_net [lrange $fields 3 end]]
    }
  }
}
puts "bridge: [dict size $::new_cells] cells, $::port_buffers port buffers and [dict size $::new_nets] nets added"

# dead logic
# the released cones of the changed pins lose their gates, and so does every cell that then
# drives nothing
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  dict set ::touched [$net getName] $net
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match bridge_* [$driver getName]]} continue
  set live 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT" && $other ne $net} {
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
        set live 1
      }
    }
  }
  if {$live} continue
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      lappend queue $other
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
}
foreach name [dict keys $::touched] {
  set net [dict get $::touched $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset ::touched $name
    odb::dbNet_destroy $net
  }
}
set listing [open $out/removed.txt w]
foreach cell $removed {
  puts $listing [join $cell "\t"]
}
close $listing
puts "bridge: [llength $removed] cells removed"

# places
# each new cell starts at the middle of the cells that it connects, the released ones first, and
# legalization then takes it to the nearest free site
set pending [dict values $::new_cells]
while {[llength $pending]} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $pending]} {
    error "bridge: [llength $left] new cells have no placed neighbour"
  }
  set pending $left
}

# repair of the new logic
# every released cell and net is held, so repair can only size and buffer the new cones
set held_insts {}
foreach inst [$block getInsts] {
  if {[string match bridge_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[string match bridge_* [$net getName]] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
report_pins placed
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

# repair names its own cells and nets, which take the prefix too
set held_names [dict create]
foreach net $held_nets {
  dict set held_names [$net getName] 1
}
set repaired 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [string match bridge_* [$inst getName]]} continue
  $inst rename "bridge_repair_$repaired"
  incr repaired
}
set repaired 0
foreach net [$block getNets] {
  if {[dict exists $held_names [$net getName]] || [string match bridge_* [$net getName]] || [$net isSpecial]} continue
  $net rename "bridge_repair_net_$repaired"
  incr repaired
}

# legalization with the released cells locked
set statuses [dict create]
foreach inst $held_insts {
  set status [$inst getPlacementStatus]
  dict set statuses [$inst getName] $status
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held_insts {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement

# touched nets
# a net whose pins changed or moved loses its wires, so the router takes it up again
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } else {
      incr moved
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] $net
    }
  }
}
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "bridge: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
  $added [llength $removed] $resized $moved [dict size $::touched]]
set listing [open $out/rerouted.txt w]
puts $listing [join [lsort -dictionary [dict keys $::touched]] "\n"]
close $listing
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
puts "bridge: [check_antennas] antenna violations"
drt::check_drc -output_file $out/drc.rpt
set report [open $out/drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "bridge: $markers router markers"

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_cells $out/$design.v

# timing on the router's extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_pins routed
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
report_checks -path_delay max -scenes ss -to [get_pins $::changed_pins] -group_path_count 4 \
  -format full_clock_expanded > $out/changed_pins.rpt
report_checks -path_delay min -scenes ff -to [get_pins $::changed_pins] -group_path_count 4 \
  -format full_clock_expanded > $out/changed_pins_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_stage bridge
