source flow/settings.tcl
source flow/backend.tcl
set out $build/tree/eco
file mkdir $out

read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract {name} {
  global out platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}

# the layout tool's timer reads the mean a few ps below sign-off's, so the edits themselves are chosen
# from sign-off's figures (run record of the mended products)
proc show_arrival {stage} {
  puts [format "tree: %s mean clock arrival %.2f ps at SS" $stage [mean_clock_arrival clk ss]]
}

extract start
report_stage tree_start
show_arrival start

set block [ord::get_db_block]
set sizes [lassign $::env(TREE_EDITS) slow_buffers]

# trunk
# the single-load chain from the clk pin, as the clock tree stage built it
set trunk {}
set net [[$block findBTerm clk] getNet]
while 1 {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  lappend trunk $inst
  set net [[$inst findITerm Y] getNet]
}

# slower trunk
# an early tree is delayed by trunk buffers of the slower flavor, from the root back towards
# the pin. The flavors share their layout, so no wire moves.
set swapped 0
foreach inst [lreverse $trunk] {
  if {$swapped >= $slow_buffers} break
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [string map {_75t_SL _75t_L} $master]]
  puts "tree: [$inst getName] $master to [[$inst getMaster] getName]"
  incr swapped
}

# sizes
# buffers that drive a large or late part of the tree too weakly take the size given; the
# legalizer then makes room, and every net whose cell changed or moved is routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach size $sizes {
  lassign [split $size =] name master
  set inst [$block findInst $name]
  puts "tree: $name [[$inst getMaster] getName] to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# routing
set rerouted {}
if {[llength $sizes]} {
  remove_fillers
  global_route -start_incremental
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch $rerouted $net] < 0} {
        lappend rerouted $net
      }
    }
  }
  puts "tree: [llength $rerouted] nets routed again"
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/drc.rpt -verbose 1
  check_antennas
}
extract final
report_stage tree
show_arrival final

write_db $out/$design.odb
