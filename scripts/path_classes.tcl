source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PATHS_LAYOUT)
if {$::env(PATHS_TREE) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -format summary > $::env(PATHS_OUT)
