source flow/settings.tcl
set corner $::env(SPARE_CORNER)

foreach lib [string map [list _SS_ _${corner}_] $slow_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SPARE_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPARE_SPEF)

# spare gates that a change has wired in: an input on a net other than the group's tie net
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && ![string match spare_*_lo [$net getName]]} {
      lappend used [$inst getName]
      break
    }
  }
}
if {![llength $used]} {
  error "spare paths: no spare is in use"
}

# worst path through them on each side, and the full paths
foreach side {max min} {
  set paths [find_timing_paths -through [get_cells $used] -path_delay $side -group_path_count 4]
  if {![llength $paths]} {
    error "spare paths: no timed path through the spares"
  }
  foreach path $paths {
    puts [format "spare paths: %s %s %.1f ps from %s to %s" $corner [dict get {max setup min hold} $side] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_checks -through [get_cells $used] -path_delay $side -group_path_count 4 -format full_clock_expanded \
    > $::env(SPARE_REPORT)_[dict get {max setup min hold} $side].rpt
}
