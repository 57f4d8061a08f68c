source flow/settings.tcl

foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CLOCK_LAYOUT)

# the mode's own drivers, loads and derates, so that the arrivals are those that sign-off times
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# the extraction and the placement estimate reach the timer only through a SPEF read back, and
# the estimate leaves out the nets of an ideal clock. Vias take the kit's resistance, which the
# technology LEF leaves out.
if {$routed} {
  set rc_file [open $platform/setRC.tcl]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CLOCK_SPEF)
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform/setRC.tcl
  # the platform prices clock wires as M1, and the tree is routed on M4 to M7
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(CLOCK_SPEF)
  read_spef $::env(CLOCK_SPEF)
}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# rise arrival in ps, late or early, kept per pin because the sinks share their tree
proc arrival {iterm {side max}} {
  global arrivals
  set key [$iterm getId],$side
  if {![info exists arrivals($key)]} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrivals($key) [get_property $pin arrival_${side}_rise]
  }
  return $arrivals($key)
}

# tree roots
# the root is the last cell of the single-load trunk from the clock pin, where the tree first
# branches
set roots {}
foreach clock $scan_clocks {
  set net [[$block findBTerm $clock] getNet]
  set root NULL
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set output NULL
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq "NULL"} break
    set root $load
    set net [$output getNet]
  }
  dict set roots $clock $root
}

# sinks
set table [open $::env(CLOCK_TABLE) w]
set gate_sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # spare flops wait with their clocks tied low, outside the tree
  if {[string match spare_* [$inst getName]]} continue
  if {[$master isBlock]} {
    set sink [$inst findITerm clk]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set sink [$inst findITerm CLK]
  } else {
    continue
  }
  if {$sink eq "NULL" || [$sink getNet] eq "NULL"} continue

  set net [$sink getNet]
  set gate 0.0
  set leaf 0.0
  set source none
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    if {$depth == 0} {
      set leaf [arrival $driver]
    }
    set cell [$driver getInst]
    set input [clock_input $cell]
    if {$input eq "NULL"} break
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate [expr {$gate + [arrival $driver] - [arrival $input]}]
      dict lappend gate_sinks [$cell getName] [list [arrival $input] [arrival $sink]]
    }
    set net [$input getNet]
  }

  set trunk 0.0
  if {[dict exists $roots $source] && [dict get $roots $source] ne "NULL"} {
    set trunk [arrival [dict get $roots $source]]
  }
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $source [$inst getName] [arrival $sink] $trunk $gate $leaf \
    [arrival $sink min]]
}
close $table

# clock gates: arrival at the gate's clock input and the mean arrival at the registers behind it
set gates [open $::env(CLOCK_TABLE).gates w]
dict for {name rows} $gate_sinks {
  set total 0.0
  foreach row $rows {
    set total [expr {$total + [lindex $row 1]}]
  }
  puts $gates [format "%s\t%.2f\t%.2f\t%d" $name [lindex $rows 0 0] [expr {$total / [llength $rows]}] [llength $rows]]
}
close $gates
