# Sourced by the clock tree stage after the tree builder where the settings give
# clock_trim_quantile. Works on the tree below root_net.

# late branches
# The builder balances the tree on delays of its own, and by the timer's estimate a tail of
# branches stands up to 30 ps behind the rest, which sets the insertion. Cells whose registers
# all lie within clock_trim_band of the quantile or later, and some later than it, take the
# next size, so the tail comes in without pulling the early branches further ahead.
estimate_parasitics -placement

proc trim_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc trim_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc trim_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# tree cells from the top, each with its parent, and the registers that each cell drives
set trim_cells {}
set trim_parent [dict create]
set trim_registers [dict create]
set queue [list [list $root_net ""]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net parent
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm [trim_input $inst]]} continue
      lappend trim_cells $inst
      dict set trim_parent $inst $parent
      lappend queue [list [[$inst findITerm [trim_output $inst]] getNet] $inst]
    } elseif {$parent ne ""} {
      dict lappend trim_registers $parent [trim_arrival $inst [[$iterm getMTerm] getName]]
    }
  }
}

# earliest and latest register of each cell's branch, children before parents
set trim_low [dict create]
set trim_high [dict create]
set all_arrivals {}
foreach inst [lreverse $trim_cells] {
  set arrivals [expr {[dict exists $trim_registers $inst] ? [dict get $trim_registers $inst] : {}}]
  lappend all_arrivals {*}$arrivals
  if {[dict exists $trim_low $inst]} {
    lappend arrivals [dict get $trim_low $inst] [dict get $trim_high $inst]
  }
  if {![llength $arrivals]} continue
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  dict set trim_low $inst $low
  dict set trim_high $inst $high
  set parent [dict get $trim_parent $inst]
  if {$parent ne ""} {
    if {[dict exists $trim_low $parent]} {
      set low [expr {min($low, [dict get $trim_low $parent])}]
      set high [expr {max($high, [dict get $trim_high $parent])}]
    }
    dict set trim_low $parent $low
    dict set trim_high $parent $high
  }
}
set sorted [lsort -real $all_arrivals]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end]
set limit [lindex $sorted [expr {int($clock_trim_quantile * ([llength $sorted] - 1))}]]

# late branches sized up, two passes
# re-hooking a branch onto an earlier net loads that net with the new wire and delays its other
# branches, so the late branches keep their nets and their cells take the next size instead
set sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set moved {}
for {set pass 0} {$pass < 2} {incr pass} {
  if {$pass > 0} {
    estimate_parasitics -placement
    set trim_registers [dict create]
    foreach inst $trim_cells {
      foreach iterm [[[$inst findITerm [trim_output $inst]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} continue
        dict lappend trim_registers $inst [trim_arrival $load [[$iterm getMTerm] getName]]
      }
    }
    set trim_low [dict create]
    set trim_high [dict create]
    foreach inst [lreverse $trim_cells] {
      set arrivals [expr {[dict exists $trim_registers $inst] ? [dict get $trim_registers $inst] : {}}]
      if {[dict exists $trim_low $inst]} {
        lappend arrivals [dict get $trim_low $inst] [dict get $trim_high $inst]
      }
      if {![llength $arrivals]} continue
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      dict set trim_low $inst $low
      dict set trim_high $inst $high
      set parent [dict get $trim_parent $inst]
      if {$parent ne ""} {
        if {[dict exists $trim_low $parent]} {
          set low [expr {min($low, [dict get $trim_low $parent])}]
          set high [expr {max($high, [dict get $trim_high $parent])}]
        }
        dict set trim_low $parent $low
        dict set trim_high $parent $high
      }
    }
  }
  foreach inst $trim_cells {
    if {![dict exists $trim_high $inst] || [dict get $trim_high $inst] <= $limit} continue
    if {[dict get $trim_low $inst] < $limit - $clock_trim_band} continue
    set master [[$inst getMaster] getName]
    set list [expr {[string match ICG* $master] ? $gate_sizes : $sizes}]
    set index [lsearch -exact $list $master]
    if {$index < 0 || $index == [llength $list] - 1} continue
    set bigger [[ord::get_db] findMaster [lindex $list [expr {$index + 1}]]]
    if {$bigger eq "NULL"} continue
    $inst swapMaster $bigger
    lappend moved $inst
  }
}
detailed_placement
estimate_parasitics -placement

set arrivals {}
foreach inst $trim_cells {
  if {[dict exists $trim_registers $inst]} {
    set net [[$inst findITerm [trim_output $inst]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} continue
      lappend arrivals [trim_arrival $load [[$iterm getMTerm] getName]]
    }
  }
}
puts [format "cts: %d cells of late branches sized up, registers %.1f to %.1f ps before, %.1f to %.1f ps after (limit %.1f ps)" \
  [llength $moved] $earliest $latest [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $limit]
