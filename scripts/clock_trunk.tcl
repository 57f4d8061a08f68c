# Sourced by the clock tree stage and the clock tree trial where the settings give clock_tap_splits.
# The stage's SRAM hook-up then searches the whole tree from the port, so root_net is the port net.

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]

# sinks off the port net
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# macros, which the repeaters keep clear of by their halo
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

proc clear_of_macros {x y} {
  global macro_boxes core_box
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    # out by the nearest edge that lies inside the core
    set moves {}
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 > $cx0} {lappend moves [list [expr {$x - $x0}] $x0 $y]}
    if {$x1 < $cx1} {lappend moves [list [expr {$x1 - $x}] $x1 $y]}
    if {$y0 > $cy0} {lappend moves [list [expr {$y - $y0}] $x $y0]}
    if {$y1 < $cy1} {lappend moves [list [expr {$y1 - $y}] $x $y1]}
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

set trunk_count 0
set trunk_nets {}
proc trunk_repeater {net x y} {
  global block trunk_master dbu trunk_count trunk_nets
  lassign [clear_of_macros $x $y] x y
  set name clk_trunk_[incr trunk_count]
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block clknet_trunk_$trunk_count]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu - [$trunk_master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {[$net getName] ni $trunk_nets} {
    lappend trunk_nets [$net getName]
  }
  return $output
}

# repeaters at an even pitch along an L from (x0, y0) to (x1, y1), upright leg first, with the last
# one at the end
proc trunk_leg {net x0 y0 x1 y1} {
  global clock_trunk_pitch
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $clock_trunk_pitch)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [trunk_repeater $net $x $y]
  }
  return $net
}

# trunk from the pin to the core center
# the port's driver is weak, so the first repeater stands at the pin
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
lassign $core_box cx0 cy0 cx1 cy1
set start_x [expr {min(max($pin_x, $cx0 + 1.0), $cx1 - 1.0)}]
set start_y [expr {min(max($pin_y, $cy0 + 1.0), $cy1 - 1.0)}]
set net [trunk_repeater $port_net $start_x $start_y]
set hub_x [expr {($cx0 + $cx1) / 2.0}]
set hub_y [expr {($cy0 + $cy1) / 2.0}]
set net [trunk_leg $net $start_x $start_y $hub_x $hub_y]

# H-tree from the center
# each split halves the region of a branch, across x first, then across y
set branches [list [list $net $core_box]]
for {set split 0} {$split < $clock_tap_splits} {incr split} {
  set next {}
  foreach branch $branches {
    lassign $branch net box
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$split % 2 == 0} {
      set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
    } else {
      set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
    }
    foreach half $halves {
      lassign $half hx0 hy0 hx1 hy1
      lappend next [list [trunk_leg $net $x $y [expr {($hx0 + $hx1) / 2.0}] [expr {($hy0 + $hy1) / 2.0}]] $half]
    }
  }
  set branches $next
}
detailed_placement

# register clock gates
# the tree builder builds only the nets that it is given, so each net behind a gate is listed. The
# gates of clk are taken to the SLVT cell of the settings.
set cfg_net [[$block findBTerm cfg_clk] getNet]
set gated_nets {}
set moved_gates {}
foreach iterm [concat $sinks [$cfg_net getITerms]] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] < 2} continue
  if {$iterm in $sinks} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    lappend moved_gates $inst
  }
  lappend gated_nets [$output getName]
}

# gates to their registers
# placement leaves a gate by its enable logic, at times 200 um from its registers, and the tree
# behind it then takes that way at every level. Each gate of clk moves to the median of its
# registers, so its enable net carries the way instead, and the repair after the tree buffers it.
if {$clock_gates_to_registers} {
  set moved 0.0
  foreach inst $moved_gates {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [$inst getLocation] old_x old_y
    set moved [expr {$moved + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    $inst setLocation $x $y
  }
  detailed_placement
  puts [format "cts: %d gates moved to their registers, %.0f um on average" [llength $moved_gates] \
    [expr {$moved / max(1, [llength $moved_gates])}]]
}

# sinks onto the nearest tap
set tap_nets [lmap branch $branches {lindex $branch 0}]
set taps {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend taps [list $net $x $y]
    }
  }
}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e30
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}

# tree below the taps
# the nets behind the gates are built first, so that the trees from the taps see the time behind
# each gate and balance the gated branches against the free ones
if {$clock_tree_steps == 2} {
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_tree_buffers {*}$clock_tree_options
  set tree_nets [concat [lmap net $tap_nets {$net getName}] [$cfg_net getName]]
} else {
  set tree_nets [concat [lmap net $tap_nets {$net getName}] [$cfg_net getName] $gated_nets]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_buffers {*}$clock_tree_options

# trunk wires on M6 and M7 at the width and spacing of the released trunk
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set root_net $port_net
set trunk_end [$block findInst clk_trunk_$trunk_count]
set trunk_buffers $trunk_count
puts [format "cts: trunk of %d %s at %.0f um pitch, %d taps, %d gated nets" $trunk_count $clock_trunk_buffer \
  $clock_trunk_pitch [llength $tap_nets] [llength $gated_nets]]
