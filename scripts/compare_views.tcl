source $::env(VIEWS_SETTINGS)
set side $::env(VIEWS_SIDE)
set corner [string toupper $::env(VIEWS_CORNER)]
set result [open $::env(VIEWS_RESULT) w]

# the block, flat, or the timing model in a wrapper with the same ports
if {$side eq "block"} {
  foreach lib [string map [list _SS_ _${corner}_] $slow_libs] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(VIEWS_LAYOUT)
  read_spef $::env(VIEWS_SPEF)
} else {
  # the model goes first, because the first library sets the units of the SDC (ps). The SRAM's
  # library only gives the SDC's derate lines the cell that they name.
  read_liberty $::env(VIEWS_MODEL)
  read_liberty [lsearch -inline $slow_libs */$macro_master.lib]
  read_lef $tech_lef
  read_lef $::env(VIEWS_LEF)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design $::env(VIEWS_TOP)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {$side eq "block"} {
  read_spef $::env(VIEWS_SPEF)
}
set_propagated_clock [all_clocks]

# worst slack at each port
set paths $::env(VIEWS_PATHS)
close [open $paths w]
foreach port $::env(VIEWS_PORTS) {
  set object [get_ports $port]
  if {[llength $object] != 1} {
    error "no port $port"
  }
  set from [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths $from $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      puts $result "slack\t$port\t$check\tnone\t-"
      continue
    }
    puts $result [format "slack\t%s\t%s\t%.3f\t%s" $port $check $worst $endpoint]
    report_checks $from $object -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 3 >> $paths
  }
}

# clock arrival at the flops and at the SRAMs, with the derates and without
proc report_arrivals {channel derates} {
  foreach clock {clk cfg_clk} {
    set sinks(flops) {}
    set sinks(srams) {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master ? "srams" : "flops"}]
      lappend sinks($kind) $pin
    }
    foreach kind {flops srams} {
      set times(late) {}
      set times(early) {}
      foreach pin $sinks($kind) {
        lappend times(late) [get_property $pin arrival_max_rise]
        lappend times(early) [get_property $pin arrival_min_rise]
      }
      foreach side {late early} {
        set count [llength $times($side)]
        if {!$count} {
          puts $channel "arrival\t$derates\t$clock\t$kind\t$side\t0\t-\t-\t-"
          continue
        }
        puts $channel [format "arrival\t%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $derates $clock $kind $side $count \
          [expr {[tcl::mathop::+ {*}$times($side)] / $count}] [tcl::mathfunc::min {*}$times($side)] \
          [tcl::mathfunc::max {*}$times($side)]]
      }
    }
  }
}

if {$side eq "block"} {
  # the port budgets' reference registers, as at_mean_arrival chose them
  if {![array exists ::clock_arrival::chosen]} {
    error "the constraints chose no reference register"
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts $result [format "reference\t%s\t%s\t%.3f\t%.3f" {*}[split $key ,] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]]
  }
  report_arrivals $result derated
  unset_timing_derate
  report_arrivals $result bare
}

puts $result "end"
close $result
