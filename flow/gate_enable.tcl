# slack of the counters' six clock-gate enables, worst first, for the stage reports
# With ideal clocks (placement) the gating check does not yet see the tree's lag from the gate to
# the counter flops, so the line also gives the slack less the settings' gate_lag. With the tree
# built, the check sees it.
proc report_gate_enables {stage file ideal args} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match {u_csr.g_counter*.u_gate.u_icg} [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/ENA]
    }
  }
  if {[llength $pins] != 6} {
    error "$stage: [llength $pins] counter clock gates, not 6"
  }
  report_checks -path_delay max {*}$args -to $pins -group_path_count 6 -format full_clock_expanded > $file
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property $pin slack_max]
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set line [format "%s: gate enables: worst setup slack %.1f ps at SS of 6 (%s)" \
    $stage $worst [join [lmap slack [lsort -real $slacks] {format %.1f $slack}] " "]]
  if {$ideal} {
    append line [format ", ideal clocks, %.1f ps less the gate lag of %s ps" [expr {$worst - $::gate_lag}] $::gate_lag]
  } else {
    append line ", propagated clocks"
  }
  puts $line
}
