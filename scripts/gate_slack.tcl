source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(GATES_LAYOUT)
if {$::env(GATES_TREE) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(GATES_SPEF) ne ""} {
  read_spef $::env(GATES_SPEF)
} else {
  estimate_parasitics -placement
}

# the gates whose enables end the issue path, the SRAM gates, and the worst of all
set named {
  u_gather.u_scheduler.u_gate.u_icg take
  u_gather.u_crossbar.u_gate_leave.u_icg leave
  u_gather.u_fetch.u_gate_a.u_icg load_a
}
set block [ord::get_db_block]
set all {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set slack [get_property [get_pins $name/ENA] slack_max]
  lappend all [list $name $slack]
  if {[string match {u_vb*.u_gate.u_icg} $name] || [string match {u_tb.u_gate.u_icg} $name]} {
    dict set named $name "SRAM enable"
  }
}
set out [open $::env(GATES_OUT) w]
dict for {name label} $named {
  set pin [get_pins -quiet $name/ENA]
  if {$pin eq ""} {
    error "gate slack: no clock gate $name"
  }
  set line [format "gate slack: %s (%s) %.1f ps at SS" $name $label [get_property $pin slack_max]]
  puts $line
  puts $out $line
}
set worst [lindex [lsort -real -index 1 $all] 0]
set line [format "gate slack: worst of %d gates %s %.1f ps at SS" [llength $all] {*}$worst]
puts $line
puts $out $line
close $out
