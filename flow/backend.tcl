# setup is repaired at SS and hold at FF, so the later stages load both corners. The SRAM has
# only its typical view, which stands in at both.
set ::stage_start [clock seconds]
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib [string map {_SS_ _FF_} $slow_libs] {
  read_liberty -corner ff $lib
}

# fill, decaps first
# the rows take fill of the flavor of the cells beside it, so both flavors are listed
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

proc scene_slack {scene side} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only}
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {![llength $slacks]} {
    return NaN
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# stage figures
proc report_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
  }
  puts [format "%s: setup wns %s ps at SS, tns %.1f ps, hold wns %s ps at FF, %s ps at SS, %d cells, %d s" \
    $stage [scene_slack ss max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [scene_slack ff min] [scene_slack ss min] $cells [expr {[clock seconds] - $::stage_start}]]
}
