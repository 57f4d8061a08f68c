# Times a repeated clock trunk from the clk pin to the core center on the placed layout, for each
# repeater cell and pitch of SWEEP_CELLS and SWEEP_PITCHES, with wires priced as the clock report's
# placement estimate prices them (M5) and as the trunk's own layer (M6). Run by the clock
# report's tool on the placed DEF.
source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/place/$design.def
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set port_net [$port getNet]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set core [$block getCoreArea]
set pin_box [$port getBBox]
set x0 [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2.0, [$core xMin] + $dbu) / $dbu}]
set y0 [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2.0, [$core yMin] + $dbu) / $dbu}]
set x1 [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set y1 [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

# the load at the end stands for a tree root
set end_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
puts [format "sweep: %.0f um from the pin to the core center" $length]
foreach cell $::env(SWEEP_CELLS) {
  set master [[ord::get_db] findMaster $cell]
  foreach pitch $::env(SWEEP_PITCHES) {
    set count [expr {max(1, int(ceil($length / $pitch)))}]
    set insts {}
    set nets {}
    set net $port_net
    for {set step 0} {$step <= $count} {incr step} {
      set along [expr {$length * $step / $count}]
      if {$along <= abs($y1 - $y0)} {
        set x $x0
        set y [expr {$y0 + $along}]
      } else {
        set x [expr {$x0 + $along - abs($y1 - $y0)}]
        set y $y1
      }
      set inst [odb::dbInst_create $block [expr {$step < $count ? $master : $end_master}] sweep_$step]
      [$inst findITerm A] connect $net
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend insts $inst
      if {$step < $count} {
        set net [odb::dbNet_create $block sweep_net_$step]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        lappend nets $net
      }
    }
    set figures {}
    foreach layer {M5 M6} {
      set_wire_rc -clock -layer $layer
      estimate_parasitics -placement
      set end [get_pins sweep_$count/A]
      lappend figures [get_property $end arrival_max_rise] [get_property $end slew_max_rise]
    }
    puts [format "sweep: %-22s pitch %5.1f um, %d repeaters: M5 %6.1f ps (slew %5.1f), M6 %6.1f ps (slew %5.1f)" \
      $cell [expr {$length / $count}] $count {*}$figures]
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}
