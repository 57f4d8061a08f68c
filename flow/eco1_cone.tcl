source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $eco_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]

# cone of a gate enable
# the walk goes back from the enable through the logic and stops at registers, macros and ports,
# whose names the routed database shares. A net between two cells of the cone is new there.
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return [list register [$inst getName] [[$iterm getMTerm] getName]]
    }
    return [list cell [$inst getName] [$net getName]]
  }
  error "eco1 cone: net [$net getName] has no driver"
}

set out [open $eco_dir/cone/cone.tsv w]
puts $out "# written by flow/eco1_cone.tcl from the synthesized netlist of the patched RTL"
set copied [dict create]
set gates [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match {u_csr.g_counter*.u_gate.u_icg} [$inst getName]]} continue
  set inst
}]]
if {[llength $gates] != 6} {
  error "eco1 cone: [llength $gates] counter gates, expected 6"
}
foreach gate $gates {
  set enable [[$gate findITerm ENA] getNet]
  set root [net_source $enable]
  puts $out [join [list gate [$gate getName] {*}$root] "\t"]

  # breadth first, with the depth of each cell counted from the enable
  set depth [dict create]
  set queue {}
  set cone_cells 0
  set registers [dict create]
  if {[lindex $root 0] eq "cell"} {
    lappend queue [lindex $root 1] 1
  }
  while {[llength $queue]} {
    set queue [lassign $queue name level]
    if {[dict exists $depth $name] && [dict get $depth $name] >= $level} continue
    dict set depth $name $level
    set inst [$block findInst $name]
    if {![dict exists $copied $name]} {
      dict set copied $name 1
      puts $out [join [list cell $name [[$inst getMaster] getName]] "\t"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          puts $out [join [list pin $name [[$iterm getMTerm] getName] cell $name [$net getName]] "\t"]
        } else {
          puts $out [join [list pin $name [[$iterm getMTerm] getName] {*}[net_source $net]] "\t"]
        }
      }
    }
    incr cone_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set source [net_source [$iterm getNet]]
      switch [lindex $source 0] {
        cell {lappend queue [lindex $source 1] [expr {$level + 1}]}
        register {dict set registers [lindex $source 1] 1}
      }
    }
  }
  set longest [expr {[dict size $depth] ? [tcl::mathfunc::max {*}[dict values $depth]] : 0}]
  set counts [llength [lsearch -all [dict keys $registers] {*.count\[*}]]
  puts [format "eco1 cone: %s, %d cells, depth %d, %d registers (%d count bits)" [$gate getName] \
    [dict size $depth] $longest [dict size $registers] $counts]
}
close $out
puts "eco1 cone: [dict size $copied] cells in all"

# slack of the enables with ideal clocks, before insertion
read_sdc constraints/func.sdc
read_sdc constraints/eco1_gate_enable.sdc
foreach gate $gates {
  set pin [get_pins [$gate getName]/ENA]
  puts [format "eco1 cone: %s enable slack %.1f ps at SS, ideal clocks" [$gate getName] \
    [get_property $pin slack_max]]
}
