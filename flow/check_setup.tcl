# check_setup's report must be empty, but for one thing: the spare flops (spare_*) have their
# clocks tied low and wait unconnected, so a warning that lists only their pins is theirs. Any
# other line fails the stage. Plain Tcl, so that the self-test can run it alone.
proc check_setup_clean {stage file} {
  set handle [open $file]
  set findings {}
  set spare_pins 0
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s+spare_\S+$} $line]} {
      incr spare_pins
      continue
    }
    lappend findings $line
  }
  close $handle
  set header {^Warning: There are ([0-9]+) unclocked register/latch pins\.$}
  if {[llength $findings] == 1 && [regexp $header [lindex $findings 0] -> count] && $count == $spare_pins} {
    set findings {}
    puts "$stage: check_setup lists only the $spare_pins unclocked spare flops"
  }
  if {[llength $findings]} {
    error "$stage: check_setup is not clean, see $file"
  }
}
