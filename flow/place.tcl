source flow/settings.tcl
set out $build/place
file mkdir $out

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/pdn/$design.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement
# PLACE_SEED draws the placement anew, so that floorplans can be compared over more than one draw
set seed_option [expr {[info exists ::env(PLACE_SEED)] ? [list -random_seed $::env(PLACE_SEED)] : {}}]
global_placement -timing_driven -density $place_density {*}$seed_option

source flow/scan_stitch.tcl

# spare cells, where the settings give them a grid
if {$spare_pitch ne ""} {
  source flow/spares.tcl
  spare_cells $spare_pitch
}

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
if {$spare_pitch ne ""} {
  spare_fix
}

# scan enable tree
set scan_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "place: scan_en drives $scan_loads pins from its port"
if {$scan_loads > 64} {
  error "place: scan_en got no buffer tree"
}

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
}
puts "place: $cells placed cells without taps and macros"
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
