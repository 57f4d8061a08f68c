# chains are cut by location. Each clock's scan flops are sorted into as many columns as that
# clock has chains, and each chain runs north on the west half of its column and back south on
# the east half, which puts both of its ends near the scan pins on the south edge.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# a synchronizer's first stage is a flop whose data cone reaches a flop of another clock within
# a few gates
proc first_stage {flop domain domains} {
  set frontier [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[is_flop $cell]} {
        if {[dict exists $domains [$cell getName]] && [dict get $domains [$cell getName]] ne $domain} {
          return 1
        }
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc net_of_output {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

# domains
set domains {}
foreach flop [$block getInsts] {
  if {![is_flop $flop]} continue
  set source [clock_source $flop]
  if {$source ni $scan_clocks} {
    error "scan stitch: [$flop getName] is clocked from '$source'"
  }
  dict set domains [$flop getName] $source
}

set stitched 0
dict for {clock count} $scan_chains {
  set members [lsort [dict keys [dict filter $domains value $clock]]]
  set total [llength $members]
  set length [expr {int(ceil(double($total) / $count))}]
  # over-long chains are still built for the later stages, and the floorplan check fails them
  if {$length > $max_chain_length} {
    puts "scan stitch: $total flops on $clock need chains of $length, over $max_chain_length"
  }

  set placed [lmap name $members {
    set inst [$block findInst $name]
    list $name {*}[$inst getLocation]
  }]
  set placed [lsort -integer -index 1 $placed]
  set first [dict get $scan_first_chain $clock]

  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $placed [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $column]} continue
    set half [expr {([llength $column] + 1) / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order [lmap entry [concat $north $south] { lindex $entry 0 }]

    # a chain that ends on a synchronizer's first stage trades its last flop for the nearest
    # one that is not
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![first_stage [$block findInst [lindex $order $index]] $clock $domains]} break
    }
    if {$index < 0} {
      error "scan stitch: chain [expr {$first + $chain}] holds only synchronizer first stages"
    }
    if {$index != $last} {
      set swap [lindex $order $index]
      lset order $index [lindex $order $last]
      lset order $last $swap
    }

    set number [expr {$first + $chain}]
    set scan_in [port_net $block "scan_in\[$number\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$number\]"]
      $scan_in connect $in_net
    }
    set previous $in_net
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [net_of_output $block [$inst findITerm QN]]
      incr stitched
    }

    set scan_out [port_net $block "scan_out\[$number\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        set tie [driver_of $tie_net]
        odb::dbNet_destroy $tie_net
        if {$tie ne "NULL"} {
          odb::dbInst_destroy [$tie getInst]
        }
      }
    }
    puts "scan stitch: chain $number on $clock, [llength $order] flops"
  }
}
puts "scan stitch: $stitched flops on [dict size $scan_chains] clocks"
