source flow/settings.tcl
set out $::env(TRIAL_OUT)
file mkdir $out

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/place/$design.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_place {name} {
  global block dbu
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set box [[$inst findITerm $pin_name] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# worst path of a kind for each SRAM, with the Manhattan distance between the SRAM pin on it and
# the register at its other end
proc sram_paths {stage} {
  global out
  set report [open $out/sram_paths_$stage.txt w]
  foreach ram [lsort [lmap cell [get_cells -quiet {u_vb*.u_ram u_tb.u_ram}] {get_full_name $cell}]] {
    set kinds [list \
      address [list -to [get_pins "$ram/addr_in* $ram/ce_in $ram/we_in"]] \
      read [list -through [get_pins $ram/rd_out*] -to [get_cells -quiet {u_gather.u_crossbar.operand* u_gather.u_fetch.*}]]]
    foreach {kind options} $kinds {
      set paths [find_timing_paths -path_delay max {*}$options]
      if {[llength $paths] == 0} {
        puts $report [format "%-6s %-12s %-8s no path" $stage $ram $kind]
        continue
      }
      set path [lindex $paths 0]
      set points [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {$kind eq "address"} {
        set sram_pin $end
        set register_pin $start
      } else {
        set sram_pin [lsearch -inline -glob $points "$ram/rd_out*"]
        set register_pin $end
      }
      lassign [pin_place $sram_pin] sram_x sram_y
      lassign [pin_place $register_pin] register_x register_y
      set distance [expr {abs($sram_x - $register_x) + abs($sram_y - $register_y)}]
      set line [format "%-6s %-12s %-8s slack %7.1f ps  %6.1f um  %s -> %s" $stage $ram $kind \
        [get_property $path slack] $distance $start $end]
      puts $report $line
      puts "route trial: $line"
    }
  }
  close $report
}

# placement
estimate_parasitics -placement
sram_paths place
puts [format "route trial: place wns %.1f ps, tns %.1f ps at SS in func, ideal clocks" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# global route
# overflow is reported, not stopped at, so that a crowded candidate still gives its figures
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose
estimate_parasitics -global_routing
sram_paths route
puts [format "route trial: global route wns %.1f ps, tns %.1f ps at SS in func, ideal clocks" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
write_def $out/$design.def
