source flow/settings.tcl
source flow/backend.tcl
set out $build/cts
file mkdir $out

read_db $build/place/$design.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform prices clock wires at 51 ohm/um, which stands for M1 rather than the clock layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_gates_on_tree [expr {[info exists sram_gates_on_tree] && $sram_gates_on_tree}]

# port buffers
# a port whose net reaches more than one pin gets a buffer of its own, so that no logic sits
# right at the port
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $scan_clocks} continue
  if {[llength [$net getITerms]] < 2} continue
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name port_buffer \
      -net_name port_buffer
  } else {
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell BUFx4_ASAP7_75t_SL \
      -buffer_name port_buffer -net_name port_buffer
  }
  incr port_buffers
}
puts "cts: $port_buffers port buffers"

# SRAM clock pins
# the tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so they leave the clock net here and join the register tree afterwards. Where each
# SRAM takes its clock through a clock gate of its own (sram_clock_gates), the gate's clock input
# leaves the net instead, and the gate drives the pin as before.
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  if {$sram_clock_gates} {
    set drivers [lmap iterm [[$pin getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    set gate [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/clk is not driven by a clock gate"
    }
    lappend sram_gates $gate
    if {$sram_gates_on_tree} {
      # the gate stands beside the pin and stays on the clock net, so that the tree builder
      # balances it as it does the register gates
      set box [$pin getBBox]
      set side [expr {[$inst getOrient] in {MY R180} ? 1.0 : -1.0}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $side * 12.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
      $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $gate setPlacementStatus PLACED
    } else {
      [$gate findITerm CLK] disconnect
    }
  } else {
    $pin disconnect
  }
}
if {$sram_gates_on_tree} {
  detailed_placement
}

# clock tree
# with clock_tap_splits (the deep derivative) the trunk is the project's own, out to taps, and the
# tree builder runs below the taps; without it the released tree stands
set own_trunk [info exists clock_tap_splits]
if {$own_trunk} {
  source scripts/clock_trunk.tcl
} else {
  # gates to their registers
  # placement leaves a gate by its enable logic, at times 90 um from its registers, and the tree
  # behind the gate then spans that way at every level. With clock_gates_to_registers each gate
  # of clk moves to the median of its registers, and its enable net takes the way instead.
  if {[info exists clock_gates_to_registers] && $clock_gates_to_registers} {
    set moved 0.0
    set moved_gates 0
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} continue
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} continue
      set xs {}
      set ys {}
      foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] < 2} continue
      set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      lassign [$inst getLocation] old_x old_y
      set moved [expr {$moved + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
      $inst setLocation $x $y
      incr moved_gates
    }
    detailed_placement
    puts [format "cts: %d gates moved to their registers, %.0f um on average" $moved_gates \
      [expr {$moved / max(1, $moved_gates)}]]
  }

  # the tree is built from the clk pin, so that the gated branches are balanced against the free
  # ones. The tree builder buffers the long way from the pin at the southwest corner to the root.
  clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL

  # clock trunk
  # the buffers between the clk pin and the first branch form the trunk, which is routed on M6
  # and M7 at double spacing. These layers take only the widths of their width table, so the
  # trunk is 0.16 um wide, the first of them above double width. At 0.064 um the router writes
  # the wires at least width, as taper.
  create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
  set root_net [[$block findBTerm clk] getNet]
  set trunk_buffers 0
  set trunk_nets {}
  while 1 {
    set loads [lmap iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![string match BUF* [$master getName]]} break
    assign_ndr -ndr clock_trunk -net [$root_net getName]
    lappend trunk_nets [$root_net getName]
    set trunk_end [[lindex $loads 0] getInst]
    set root_net [[$trunk_end findITerm Y] getNet]
    incr trunk_buffers
  }
}
if {[info exists ::env(TRUNK_HOOK)]} {
  source $::env(TRUNK_HOOK)
}
if {!$own_trunk} {
  lassign [$trunk_end getLocation] root_x root_y
  puts [format "cts: trunk of %d buffers to the root at (%.1f, %.1f), tree from %s" \
    $trunk_buffers [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [$root_net getName]]
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# SRAMs onto the register tree
# each SRAM clock pin gets a buffer of its own beside the pin. It is fed from the net of the
# ungated clk tree that brings the SRAM closest to the registers' mean arrival, by a rough
# figure for the buffer and the added wire.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set candidates {}
foreach net [tree_nets $root_net] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lappend candidates [list $net $arrival {*}[$driver getLocation]]
  }
}

proc pick_net {candidates x y target offset} {
  global dbu
  set best ""
  set best_miss 1e30
  foreach candidate $candidates {
    lassign $candidate net arrival driver_x driver_y
    set distance [expr {abs($driver_x / $dbu - $x) + abs($driver_y / $dbu - $y)}]
    set estimate [expr {$arrival + $offset + (0.12 + 0.0015 * $distance) * $distance}]
    set miss [expr {abs($estimate - $target) + 0.05 * $distance}]
    if {$miss < $best_miss} {
      set best [list $net $estimate $distance]
      set best_miss $miss
    }
  }
  return $best
}

set buffer_delay 20.0
set sram_buffers {}
foreach pin [expr {$sram_gates_on_tree ? {} : $sram_pins}] gate [expr {$sram_gates_on_tree ? {} : $sram_gates}] {
  set inst [$pin getInst]
  set box [$pin getBBox]
  set side [expr {[$inst getOrient] in {MY R180} ? 1.0 : -1.0}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $side * 12.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$gate eq ""} {
    lassign [pick_net $candidates $x $y $target $buffer_delay] net estimate distance
    $pin connect $net
    set buffer [insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell BUFx8_ASAP7_75t_SL \
      -location [list $x $y] -buffer_name clk_sram -net_name clk_sram]
    lappend sram_buffers [list $pin [get_full_name $buffer] A $x $y $estimate $buffer_delay]
  } else {
    # the gate stands where the buffer would, with the gate's delay in the offset
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    lassign [pick_net $candidates $x $y $target $sram_gate_delay] net estimate distance
    [$gate findITerm CLK] connect $net
    lappend sram_buffers [list $pin [$gate getName] CLK $x $y $estimate $sram_gate_delay]
  }
}

# the second pass moves each buffer's or gate's input by what the first pass missed
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry pin buffer input_name x y estimate delay
  set name [[$pin getInst] getName]
  set offset [expr {$delay + [get_property [get_pins $name/clk] arrival_max_rise] - $estimate}]
  lassign [pick_net $candidates $x $y $target $offset] net estimate distance
  set input [[$block findInst $buffer] findITerm $input_name]
  $input disconnect
  $input connect $net
  puts [format "cts: %s clock from %s, %.1f um away" $name [$net getName] $distance]
}
detailed_placement
estimate_parasitics -placement

puts [format "cts: registers' mean clock arrival %.1f ps at SS" $target]
foreach pin $sram_pins {
  set name [[$pin getInst] getName]
  puts [format "cts: %s clock arrives at %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}
report_stage cts_tree

# timing repair
# hold is aimed 15 ps past its check, because FF hold into the SRAM pins and the routed wires
# still move it
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -scenes ss
report_clock_skew -scenes ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
report_stage cts
source flow/gate_enable.tcl
report_gate_enables cts $out/gate_enable.rpt 0 -scenes ss
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
