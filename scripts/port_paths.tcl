source flow/settings.tcl
set corner $::env(PORT_CORNER)

foreach lib [string map [list _SS_ _${corner}_] $slow_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PORT_LAYOUT)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(PORT_SPEF)

# worst slack of each stream's data and control ports
set groups {
  ret_data {-from {ret_data[*]}}
  ret_control {-from ret_valid -to ret_ready}
  leaf_data {-to {leaf_data[*]}}
  leaf_control {-from leaf_ready -to {leaf_valid leaf_last}}
}
foreach {name selection} $groups {
  foreach side {max min} {
    set worst ""
    foreach {option ports} $selection {
      foreach path [find_timing_paths $option [get_ports $ports] -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
    }
    puts [format "port paths: %s %s %s %.1f ps at %s" $corner $name [dict get {max setup min hold} $side] $worst $endpoint]
  }
}
