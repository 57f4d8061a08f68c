source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set out $eco_dir/final
file mkdir $out

# released layout
read_db $build/final/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

# spares held before the change
# the gates, tie cells and tie nets of the groups are dont_touch, the flops are not
set held [open $out/dont_touch.txt w]
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    puts $held "cell\t[$inst getName]"
    incr held_cells
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} {
    puts $held "net\t[$net getName]"
    incr held_nets
  }
}
close $held
puts "eco2: before, $held_cells spare cells and $held_nets tie nets dont_touch"

# layers of a net's wires
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  $::shapes begin $wire
  set layers {}
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      lappend layers [[[[$::shape getTechVia] getBottomLayer] getUpperLayer] getName]
    } else {
      lappend layers [[$::shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# the change
# each spare that a gate takes leaves its group's tie net, which loses dont_touch with it
set touched [dict create]
set new_nets [dict create]
set used {}
proc source_net {source} {
  lassign [split $source :] kind name
  set block [ord::get_db_block]
  if {$kind eq "gate"} {
    return [dict get $::new_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name in the layout"
  }
  dict set ::touched $name $net
  return $net
}

set cone [open $eco_dir/cone/cone.tsv]
set lines [lmap line [split [read $cone] "\n"] {
  expr {$line eq "" || [string match #* $line] ? [continue] : [split $line "\t"]}
}]
close $cone
foreach fields $lines {
  if {[lindex $fields 0] ne "gate"} continue
  lassign $fields kind name master_name spare_name
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || [[$spare getMaster] getName] ne $master_name} {
    error "eco2: no spare $spare_name of $master_name"
  }
  set net [odb::dbNet_create $block "${name}_out"]
  dict set new_nets $name $net
  dict set touched [$net getName] $net
}
foreach fields $lines {
  switch [lindex $fields 0] {
    gate {
      set pins [lassign $fields kind name master_name spare_name]
      set spare [$block findInst $spare_name]
      $spare setDoNotTouch 0
      lappend used $spare
      foreach pair $pins {
        lassign [split $pair =] pin source
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_lo [$tie getName]]} {
          error "eco2: $spare_name/$pin is not on its group's tie net"
        }
        $tie setDoNotTouch 0
        dict set touched [$tie getName] $tie
        $iterm disconnect
        $iterm connect [source_net $source]
      }
      foreach iterm [$spare getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect [dict get $new_nets $name]
        }
      }
    }
    load {
      lassign $fields kind inst_name pin source
      set iterm [[$block findInst $inst_name] findITerm $pin]
      set old [$iterm getNet]
      dict set touched [$old getName] $old
      $iterm disconnect
      $iterm connect [source_net $source]
    }
  }
}

# nets routed again
# only the nets whose pins changed lose their wires; the router takes them up on the lower layers
set listing [open $out/rerouted.txt w]
dict for {name net} $touched {
  set layers [wire_layers $net]
  puts $listing "$name\t[join $layers ,]"
  puts "eco2: net $name, [llength [$net getITerms]] pins, released on [expr {[llength $layers] ? [join $layers ,] : {no wires}}]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $listing
puts "eco2: [llength $used] spares used, [dict size $touched] nets routed again"

write_def $out/patched.def
