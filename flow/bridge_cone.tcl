source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

# changed pins
# a register is named up to the synthesizer's suffix ($_DFFE_PP_ and the like), which the mend
# changes, and a clock gate by its full name
set changed_pins {
  u_csr_bridge.request_level D
  u_csr_bridge.csr_ack D
  u_csr_bridge.u_request_gate.u_icg ENA
  u_csr_bridge.u_answer_gate.u_icg ENA
}

proc register_key {name} {
  regsub {\$_[A-Z0-9_]+$} $name {} key
  return $key
}

proc load_netlist {netlist} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $::design
}

proc find_endpoint {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[register_key [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "bridge cone: [llength $found] instances named $name"
  }
  return [lindex $found 0]
}

# the walk goes back through the logic and stops at registers, macros and ports, whose names the
# routed database shares up to the register suffix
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
    return [list cell [$inst getName] [$net getName] [[$iterm getMTerm] getName]]
  }
  error "bridge cone: net [$net getName] has no driver"
}

proc logic_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set iterm
  }
}

# the function of a net as the cells and leaves behind it, with registers by their key, so that
# two netlists can be compared cone by cone
proc signature {net} {
  if {[dict exists $::signatures $net]} {
    return [dict get $::signatures $net]
  }
  set source [net_source $net]
  switch [lindex $source 0] {
    port {set text [lindex $source 1]}
    register {set text "[register_key [lindex $source 1]]/[lindex $source 2]"}
    cell {
      set inst [[ord::get_db_block] findInst [lindex $source 1]]
      set arguments [lmap iterm [logic_inputs $inst] {
        format "%s=%s" [[$iterm getMTerm] getName] [signature [$iterm getNet]]
      }]
      set text "[[$inst getMaster] getName]/[lindex $source 3]([join [lsort $arguments] ,])"
    }
  }
  dict set ::signatures $net $text
  return $text
}

proc cone_cells {net} {
  set cells [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set source [net_source $net]
    if {[lindex $source 0] ne "cell" || [dict exists $cells [lindex $source 1]]} continue
    dict set cells [lindex $source 1] 1
    foreach iterm [logic_inputs [[ord::get_db_block] findInst [lindex $source 1]]] {
      lappend nets [$iterm getNet]
    }
  }
  dict size $cells
}

proc cone_signatures {} {
  set ::signatures [dict create]
  set result [dict create]
  foreach {name pin} $::changed_pins {
    set net [[[find_endpoint $name] findITerm $pin] getNet]
    dict set result "$name/$pin" [list [signature $net] [cone_cells $net]]
  }
  return $result
}

# released cones
# the register names of the released netlist are the layout's
load_netlist $build/synth/$design.v
set released [cone_signatures]
set released_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict lappend released_names [register_key [$inst getName]] [$inst getName]
  }
}
set endpoint_names [dict create]
foreach {name pin} $changed_pins {
  dict set endpoint_names $name [[find_endpoint $name] getName]
}
ord::clear

# patched cones
load_netlist $eco_dir/synth/$design.v
set block [ord::get_db_block]
set patched [cone_signatures]

proc layout_source {source} {
  if {[lindex $source 0] ne "register"} {
    return [lrange $source 0 2]
  }
  set key [register_key [lindex $source 1]]
  if {![dict exists $::released_names $key] || [llength [dict get $::released_names $key]] != 1} {
    error "bridge cone: register [lindex $source 1] has no single counterpart in the released netlist"
  }
  list register [lindex [dict get $::released_names $key] 0] [lindex $source 2]
}

set out [open $eco_dir/cone/cone.tsv w]
puts $out "# written by flow/bridge_cone.tcl from the synthesized netlists of the released and the patched RTL"
set copied [dict create]
set changed {}
foreach {name pin} $changed_pins {
  lassign [dict get $released "$name/$pin"] released_signature released_cells
  if {$released_signature eq [lindex [dict get $patched "$name/$pin"] 0]} {
    puts "bridge cone: $name/$pin as released ($released_cells cells), left"
    continue
  }
  lappend changed $name $pin
  set inst [find_endpoint $name]
  set root [net_source [[$inst findITerm $pin] getNet]]
  puts $out [join [list end [dict get $endpoint_names $name] $pin {*}[layout_source $root]] "\t"]

  # breadth first, with the depth of each cell counted from the pin
  set depth [dict create]
  set queue {}
  set leaves [dict create]
  if {[lindex $root 0] eq "cell"} {
    lappend queue [lindex $root 1] 1
  } else {
    dict set leaves [lindex $root 1] 1
  }
  while {[llength $queue]} {
    set queue [lassign $queue cell level]
    if {[dict exists $depth $cell] && [dict get $depth $cell] >= $level} continue
    dict set depth $cell $level
    set cell_inst [$block findInst $cell]
    if {![dict exists $copied $cell]} {
      dict set copied $cell 1
      puts $out [join [list cell $cell [[$cell_inst getMaster] getName]] "\t"]
      foreach iterm [$cell_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          puts $out [join [list pin $cell [[$iterm getMTerm] getName] cell $cell [$net getName]] "\t"]
        } else {
          puts $out [join [list pin $cell [[$iterm getMTerm] getName] {*}[layout_source [net_source $net]]] "\t"]
        }
      }
    }
    foreach iterm [logic_inputs $cell_inst] {
      set source [net_source [$iterm getNet]]
      if {[lindex $source 0] eq "cell"} {
        lappend queue [lindex $source 1] [expr {$level + 1}]
      } else {
        dict set leaves [lindex $source 1] 1
      }
    }
  }
  set longest [expr {[dict size $depth] ? [tcl::mathfunc::max {*}[dict values $depth]] : 0}]
  puts [format "bridge cone: %s/%s, %d cells in place of %d, depth %d, reads %s" $name $pin [dict size $depth] \
    $released_cells $longest \
    [join [lsort -dictionary [lmap leaf [dict keys $leaves] {register_key $leaf}]] " "]]
}
close $out
puts "bridge cone: [expr {[llength $changed] / 2}] of [expr {[llength $changed_pins] / 2}] pins changed, [dict size $copied] cells in all"

# slack of the changed pins with ideal clocks, before insertion
read_sdc constraints/func.sdc
foreach {name pin} $changed {
  set sta_pin [get_pins [[find_endpoint $name] getName]/$pin]
  puts [format "bridge cone: %s/%s slack %.1f ps at SS, ideal clocks" $name $pin [get_property $sta_pin slack_max]]
}
