source flow/settings.tcl
set out $build/floorplan
file mkdir $out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth/$design.v
link_design $design
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use

# core size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set placed_estimate [expr {($cell_area + $flops * $scan_growth_per_flop) * $layout_growth}]
set site_width 0.054
set row_height 0.27

# the columns fix the least width and five macro heights the least height, which the fixed core
# must hold
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  $inst getName
}]]
set macro_master_db [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
if {![info exists macro_places]} {
  set least_width [expr {$west_strip + 2 * $macro_width + $center_channel + $least_east_strip}]
  set least_height [expr {5 * $macro_height + 3 * $bank_gap + 2 * $row_height}]
  if {$core_width < $least_width || $core_height < $least_height} {
    error [format "the fixed core %.3f x %.3f um is smaller than the columns need (%.3f x %.3f um)" \
      $core_width $core_height $least_width $least_height]
  }
}
if {abs($core_width + 2 * $core_margin - $die_width) > 0.0005 || abs($core_height + 2 * $core_margin - $die_height) > 0.0005} {
  error "the fixed core and margin do not make the fixed die"
}
set expected_utilization [expr {($placed_estimate + $macro_area) / ($core_width * $core_height)}]
puts [format "core: %d flops, %.0f um2 of cells from synthesis, %.0f um2 expected after scan, tree and repair" \
  $flops $cell_area $placed_estimate]
puts [format "core: %.0f um2 of macros" $macro_area]
puts [format "core: %.3f x %.3f um (fixed), aspect %.2f, expected utilization %.1f%%" \
  $core_width $core_height [expr {$core_height / $core_width}] [expr {100 * $expected_utilization}]]
if {$expected_utilization > $utilization_ceiling} {
  error [format "expected utilization %.1f%% is over the ceiling of %.0f%%" \
    [expr {100 * $expected_utilization}] [expr {100 * $utilization_ceiling}]]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

if {[info exists macro_places]} {
  # banks and triangle buffer at the places that the outline gives
  foreach {name orient x y} $macro_places {
    if {[$block findInst $name] eq "NULL"} {
      error "floorplan: no macro $name"
    }
    if {$x < $core_x0 || $y < $core_y0 || $x + $macro_width > $core_x1 + 0.001 || $y + $macro_height > $core_y1 + 0.001} {
      error "floorplan: $name at ($x, $y) leaves the core"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
  puts [format "core: %d macros at the outline's places (%s)" [expr {[llength $macro_places] / 4}] $floorplan]
} else {
  # macro columns
  set west_column [expr {$core_x0 + $west_strip}]
  set east_column [expr {$west_column + $macro_width + $center_channel}]
  set east_strip [expr {$core_x1 - $east_column - $macro_width}]
  set column_bottom [expr {$core_y1 - 4 * $macro_height - 3 * $bank_gap}]
  puts [format "core: west strip %.1f um, center channel %.1f um, east strip %.1f um, columns from y %.1f um" \
    $west_strip $center_channel $east_strip $column_bottom]
  if {$east_strip < $least_east_strip - 0.1 || $column_bottom < $macro_height} {
    error "floorplan: the core leaves no room for the east strip or the triangle buffer"
  }

  # macro origins go on the M4 track pitch to land the SRAM pins on tracks. Bank b sits in row
  # b mod 4 from the north, and the west banks are mirrored to turn their pins (on the left edge
  # of the LEF) towards the channel.
  foreach name $macros {
    if {![regexp {(^|\.)u_vb([0-7])\.} $name -> prefix bank]} continue
    set row [expr {$bank % 4}]
    set y [expr {$macro_grid * floor(($core_y1 - ($row + 1) * $macro_height - $row * $bank_gap) / $macro_grid)}]
    if {$bank < 4} {
      place_macro -macro_name $name -location [list $west_column $y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list $east_column $y] -orientation R0
    }
  }
  set tb_x [expr {$east_column - $macro_width}]
  foreach name $macros {
    if {[string match u_tb.* $name]} {
      place_macro -macro_name $name -location [list $tb_x $core_y0] -orientation R0
    }
  }
}
foreach name $macros {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "floorplan: macro $name was not placed"
  }
  $inst setPlacementStatus FIRM
}

# keep-outs in front of the pin edges
proc to_dbu {block values} {
  set dbu [$block getDbUnitsPerMicron]
  lmap value $values { expr {round($value * $dbu)} }
}

set keepouts {}
set channels {}
foreach name $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] left bottom right top
  if {[$inst getOrient] in {MY R180}} {
    lappend keepouts [list $right $bottom [expr {$right + $pin_keepout}] $top]
    lappend channels [list [expr {$right + $pin_keepout}] $bottom [expr {$right + $pin_keepout + $pin_channel}] $top]
  } else {
    lappend keepouts [list [expr {$left - $pin_keepout}] $bottom $left $top]
    lappend channels [list [expr {$left - $pin_keepout - $pin_channel}] $bottom [expr {$left - $pin_keepout}] $top]
  }
}

# rows are cut out of the keep-outs before the taps go in, because a tap or end cap under a
# hard blockage fails the placement check
foreach keepout $keepouts {
  lassign [to_dbu $block $keepout] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_x0 + $site_width * int(ceil(double($x1 - $row_x0) / $site_width))}]
    set east_sites [expr {($row_x1 - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach keepout $keepouts {
  odb::dbBlockage_create $block {*}[to_dbu $block $keepout]
}
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block {*}[to_dbu $block $channel]]
  $blockage setSoft
}

# pins
# every signal port goes where the pin order puts it, and a port that the order leaves out stops
# the floorplan
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set ordered {}
set order_file [open $pin_order]
foreach line [split [read $order_file] \n] {
  if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] eq "port"} continue
  lassign $line port edge layer position pitch
  set names [list $port]
  if {[regexp {^(.+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set offset 0
  foreach name $names {
    set along [expr {$position + $offset * ($pitch eq "" ? 0 : $pitch)}]
    switch $edge {
      west { set location [list 0.0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0.0] }
      default { error "floorplan: $name has no edge $edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ordered $name
    incr offset
  }
}
close $order_file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $ordered} {
    error "floorplan: port [$bterm getName] is not in the pin order"
  }
}
puts "floorplan: [llength $ordered] pins from the pin order"

set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scan_swap.tcl

write_db $out/$design.odb
write_def $out/$design.def
report_design_area
