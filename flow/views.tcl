source flow/settings.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set out $build/views
file mkdir $out

# one corner a session, because with both loaded the fast model takes the slow clock-to-output
set corner_tag _[string toupper $corner]_
foreach lib [string map [list _SS_ $corner_tag] $slow_libs] {
  read_liberty $lib
}
read_db $build/final/$design.odb

# the driving cell would be counted into every arc of the model, so the views are written from
# a copy of the constraints without it
set source [open constraints/$mode.sdc]
set lines [split [read $source] \n]
close $source
set sdc $out/${mode}_views_$corner.sdc
set copy [open $sdc w]
puts $copy "# written by flow/views.tcl from constraints/$mode.sdc, without set_driving_cell"
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $copy

# vias take the kit's resistance, which the technology LEF leaves out
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/${design}_${mode}_$corner.spef
if {$mode eq "func"} {
  set spef $out/${design}_$corner.spef
}
write_spef $spef
read_spef $spef

# the port budgets pick their reference pins from the extracted arrivals, and the loads that the
# constraints set reach the timer only when the SPEF is read again
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# the constraints of the shift mode, resolved against this layout
if {$mode ne "func"} {
  write_sdc $out/${design}_$mode.sdc
  file delete $spef
  puts "views: $mode constraints"
  exit
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "views: $corner timing model and parasitics"

# corner-free views
# they are written once, from the SS session
if {$corner ne "ss"} {
  exit
}
set block [ord::get_db_block]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_abstract_lef $out/$design.lef
write_verilog -remove_cells $physical $out/$design.v
write_sdc $out/${design}_func.sdc

# pin order
# ports by edge, in the order in which they run along it (west and east from the south, south and
# north from the west). The supply pins on the M9 straps lie inside the die and are listed as core.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set position $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set position $y
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set position $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set position $x
    } else {
      set edge core
      set position $x
    }
    lappend pins [list $edge $position [$bterm getName] $layer $x $y]
  }
}
set dbu [$block getDbUnitsPerMicron]
set order [open $out/$design.pins w]
puts $order "# written by flow/views.tcl from the final database: edge, name, layer, x and y in um"
foreach edge {south west north east core} {
  set on_edge [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
  foreach pin $on_edge {
    lassign $pin edge position name layer x y
    puts $order [format "%-5s %-20s %s %.3f %.3f" $edge $name $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $order
puts "views: [llength $pins] pins, abstract, netlist and constraints"
