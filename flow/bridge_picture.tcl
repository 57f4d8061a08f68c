source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/final/$design.def

# the die at 0.25 um a pixel, with the grid and the signal wires left out
set resolution 0.25
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set right [expr {[$die xMax] / double($microns)}]
set top [expr {[$die yMax] / double($microns)}]
save_image -resolution $resolution -area [list 0 0 $right $top] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $build/final/$design.png

# new cells
# a ring around each new cell, in image pixels, for the marking step that follows
set marks [open $build/final/$design.marks w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match bridge_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns / $resolution}]
  set y [expr {($top - ([$box yMin] + [$box yMax]) / 2.0 / $microns) / $resolution}]
  puts $marks [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 12}] $y]
}
close $marks
