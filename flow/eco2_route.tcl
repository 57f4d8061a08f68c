source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set out $eco_dir/final

# scratch copy of the patched layout
# every wire that the change keeps becomes a fixed special wire of its net, so that the router
# takes up only the nets that lost theirs and can move nothing else
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/patched.def
set block [ord::get_db_block]

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2 route: $held nets held, [llength $open_nets] to route: [join $open_nets { }]"

# routing on M2 to M4
# each layer that changes is one more mask of the revision; the change's nets are short and local,
# so M5 and everything above it stay as released
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $out/route_drc.rpt -verbose 1
write_def $out/routed.def
