# spare cells
# Groups of common gates, and a flop in every fourth group, wait on a regular grid over the
# standard-cell area for a later fix in metal only. They are made after global placement and the
# scan stitch, so that the scan swap and the stitch never see them, and are named spare_*, which the
# scan and floorplan checks leave out. Each group's inputs, and its flop's data and clock, are
# tied low through one tie cell of the group; the outputs are free. The gates and tie cells are
# dont_touch so that repair keeps them; the flops stay free of it, because a dont_touch flop stops
# the tree builder. detailed_placement legalizes them with the rest and they are then fixed (FIRM,
# FIXED in the DEF).
#
# The libraries have no two-input mux: AO22 with one of the group's inverters serves as one.
set spare_gates {
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
}
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

proc spare_place_blocked {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc spare_cells {pitch} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($pitch * $dbu)}]
  set margin [expr {round(2.0 * $dbu)}]

  # macros with their keep-outs and channels, and every blockage, are no place for a group
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set core [$block getCoreArea]

  set groups 0
  set cells 0
  set flops 0
  set area 0.0
  set column 0
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax] - $margin} {incr x $step} {
    set row 0
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax] - $margin} {incr y $step} {
      if {[spare_place_blocked $x $y $blocked]} {
        incr row
        continue
      }
      set group [format "spare_%d_%d" $column $row]
      set masters $::spare_gates
      if {$column % 2 == 0 && $row % 2 == 0} {
        lappend masters $::spare_flop
      }
      set tie_master [$db findMaster $::spare_tie]
      set tie [odb::dbInst_create $block $tie_master ${group}_tie]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${group}_lo]
      [$tie findITerm L] connect $tie_net
      set area [expr {$area + double([$tie_master getWidth]) * [$tie_master getHeight]}]
      incr cells
      set index 0
      foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
          error "spare cells: no master $name"
        }
        set inst [odb::dbInst_create $block $master ${group}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        if {$name eq $::spare_flop} {
          incr flops
        } else {
          $inst setDoNotTouch 1
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr cells
        incr index
      }
      incr groups
      incr row
      # repair would give each tied pin a tie cell of its own
      $tie_net setDoNotTouch 1
      $tie setDoNotTouch 1
    }
    incr column
  }
  global_connect
  set area [expr {$area / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "spare cells: %d groups on a %.1f um grid, %d cells (%d flops), %.1f um2, %.2f%% of the other cells' %.0f um2" \
    $groups $pitch $cells $flops $area [expr {100 * $area / $cell_area}] $cell_area]
  return $area
}

# after legalization the spares stay where they are
proc spare_fix {} {
  set block [ord::get_db_block]
  set fixed 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr fixed
  }
  puts "spare cells: $fixed fixed"
}
