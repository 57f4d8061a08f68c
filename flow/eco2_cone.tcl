source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/cone

# REVISION, as the register map gives it
set revision_address 0x0028
set revision_value 0x00000201
set address_bits 16

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# truth tables
# every function of the sixteen address register bits is a number of 2^16 bits, one for each address
set size [expr {1 << $address_bits}]
set ::mask [expr {(1 << $size) - 1}]
for {set bit 0} {$bit < $address_bits} {incr bit} {
  set run [expr {1 << $bit}]
  set pattern [string repeat [string repeat 1 $run][string repeat 0 $run] [expr {$size / (2 * $run)}]]
  set address($bit) [expr "0b$pattern"]
}
set decode $::mask
for {set bit 0} {$bit < $address_bits} {incr bit} {
  if {($revision_address >> $bit) & 1} {
    set literal($bit) $address($bit)
  } else {
    set literal($bit) [expr {$::mask ^ $address($bit)}]
  }
  set decode [expr {$decode & $literal($bit)}]
}

# liberty functions as Tcl expressions over the input pins' tables
proc function_parse {tokens_name} {
  upvar $tokens_name tokens
  set left [function_and tokens]
  while {[lindex $tokens 0] eq "+"} {
    set tokens [lrange $tokens 1 end]
    set left "($left | [function_and tokens])"
  }
  return $left
}
proc function_and {tokens_name} {
  upvar $tokens_name tokens
  set left [function_xor tokens]
  while {[lindex $tokens 0] eq "*"} {
    set tokens [lrange $tokens 1 end]
    set left "($left & [function_xor tokens])"
  }
  return $left
}
proc function_xor {tokens_name} {
  upvar $tokens_name tokens
  set left [function_unary tokens]
  while {[lindex $tokens 0] eq "^"} {
    set tokens [lrange $tokens 1 end]
    set left "($left ^ [function_unary tokens])"
  }
  return $left
}
proc function_unary {tokens_name} {
  upvar $tokens_name tokens
  set tokens [lassign $tokens token]
  switch -- $token {
    "!" {return "(\$::mask ^ [function_unary tokens])"}
    "(" {
      set inner [function_parse tokens]
      set tokens [lrange $tokens 1 end]
      return $inner
    }
    default {
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $token]} {
        error "eco2 cone: cannot read function token '$token'"
      }
      return "\$pins($token)"
    }
  }
}
proc cell_function {master pin} {
  set key $master/$pin
  if {![info exists ::functions($key)]} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    set text [expr {[llength $lib_pins] ? [get_property [lindex $lib_pins 0] function] : ""}]
    if {$text eq ""} {
      set ::functions($key) ""
    } else {
      set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]} $text]
      set ::functions($key) [function_parse tokens]
      if {[llength $tokens]} {
        error "eco2 cone: cannot read function $text of $key"
      }
    }
  }
  return $::functions($key)
}

# functions of the address registers' fan-out
# the walk starts at each address register's output and goes forward through cells whose inputs
# are all functions of the address alone
set address_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_csr_bridge\.reg_addr\\\[([0-9]+)\\\]} [$inst getName] -> bit]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    switch $pin {
      Q {set table($net) $address($bit)}
      QN {set table($net) [expr {$::mask ^ $address($bit)}]}
      default {error "eco2 cone: address register output $pin"}
    }
  }
  incr address_registers
}
if {$address_registers != $address_bits} {
  error "eco2 cone: $address_registers address registers, expected $address_bits"
}
set frontier [array names table]
for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      array unset pins
      set known 1
      foreach input [$inst getITerms] {
        if {[[$input getMTerm] getIoType] ne "INPUT" || [[$input getMTerm] getSigType] ne "SIGNAL"} continue
        set source [$input getNet]
        if {$source eq "NULL" || ![info exists table($source)]} {
          set known 0
          break
        }
        set pins([[$input getMTerm] getName]) $table($source)
      }
      if {!$known} continue
      foreach output [$inst getITerms] {
        set out [$output getNet]
        if {$out eq "NULL" || [[$output getMTerm] getIoType] ne "OUTPUT" || [info exists table($out)]} continue
        set function [cell_function [$master getName] [[$output getMTerm] getName]]
        if {$function eq ""} continue
        set table($out) [expr $function]
        lappend next $out
      }
    }
  }
  set frontier $next
}
puts "eco2 cone: [array size table] nets are functions of the address alone"

# decode terms
# a net serves when its function, or its complement, is an AND of some of the decode's literals
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "eco2 cone: net [$net getName] has no driver"
}
set candidates {}
foreach net [array names table] {
  foreach polarity {positive negative} {
    set function [expr {$polarity eq "positive" ? $table($net) : $::mask ^ $table($net)}]
    if {$function == 0 || ($decode & ($::mask ^ $function)) != 0} continue
    set covered {}
    set product $::mask
    for {set bit 0} {$bit < $address_bits} {incr bit} {
      if {($function & ($::mask ^ $literal($bit))) == 0} {
        lappend covered $bit
        set product [expr {$product & $literal($bit)}]
      }
    }
    if {$product != $function} continue
    lappend candidates [list $net $polarity $covered]
  }
}

# fewest terms: the widest term first, then one with a positive output, then fewer pins
proc ranks_above {score other} {
  foreach value $score value_other $other {
    if {$value != $value_other} {
      return [expr {$value > $value_other}]
    }
  }
  return 0
}
set terms {}
set left {}
for {set bit 0} {$bit < $address_bits} {incr bit} {
  lappend left $bit
}
while {[llength $left]} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net polarity covered
    set gain [llength [lmap bit $covered {expr {$bit in $left ? $bit : [continue]}}]]
    set score [list $gain [expr {$polarity eq "positive"}] [expr {-[llength [$net getITerms]]}]]
    if {$gain && ($best eq "" || [ranks_above $score $best_score])} {
      set best $candidate
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "eco2 cone: no net carries address bits $left"
  }
  lappend terms $best
  set left [lmap bit $left {expr {$bit in [lindex $best 2] ? [continue] : $bit}}]
}
foreach term $terms {
  lassign $term net polarity covered
  puts [format "eco2 cone: term %s (%s, %d pins), address bits %s" [$net getName] $polarity \
    [llength [$net getITerms]] [join [lsort -integer -decreasing $covered] ","]]
}

# the read data input of each holding register bit that REVISION sets
# the load-enable mux ahead of the register has one input that no other bit's mux shares and that
# does not come back from the register itself: the read data of that bit
set muxes {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {!(($revision_value >> $bit) & 1)} continue
  set register ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_csr_bridge\\.hold_data\\\\\\\[$bit\\\\\\\]" [$inst getName]]} {
      set register $inst
    }
  }
  if {$register eq ""} {
    error "eco2 cone: no holding register for bit $bit"
  }
  lappend muxes $bit $register [net_driver [[$register findITerm D] getNet]]
}
set shared [dict create]
foreach register [$block getInsts] {
  if {![string match {u_csr_bridge.hold_data*} [$register getName]]} continue
  set driver [net_driver [[$register findITerm D] getNet]]
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      dict incr shared [$iterm getNet]
    }
  }
}
set data_pins {}
foreach {bit register mux} $muxes {
  set own [[$register findITerm QN] getNet]
  set found {}
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL"} continue
    if {[dict get $shared $net] > 1} continue
    set feedback 0
    foreach input [[net_driver $net] getITerms] {
      if {[$input getNet] eq $own} {
        set feedback 1
      }
    }
    if {$feedback} continue
    lappend found $iterm
  }
  if {[llength $found] != 1} {
    error "eco2 cone: bit $bit: [llength $found] read data inputs at [$mux getName]"
  }
  set iterm [lindex $found 0]
  lappend data_pins $bit $mux [[$iterm getMTerm] getName] [$iterm getNet]
  puts [format "eco2 cone: bit %d: read data %s enters %s (%s) at %s" $bit [[$iterm getNet] getName] \
    [$mux getName] [[$mux getMaster] getName] [[$iterm getMTerm] getName]]
}

# mapping onto the spare kinds
# the terms are ANDed by NAND2 and NOR2 pairs, and each bit takes the decode by NOR2 and INV
set gates {}
proc new_gate {kind args} {
  set name "eco2_[expr {[llength $::gates] / 3}]"
  lappend ::gates $name $kind $args
  return "gate:$name"
}
set positive {}
set negative {}
foreach term $terms {
  lassign $term net polarity
  lappend $polarity "net:[$net getName]"
}
while {[llength $positive] + [llength $negative] > 1} {
  if {[llength $positive] >= 2} {
    set positive [lassign $positive first second]
    lappend negative [new_gate nand $first $second]
  } elseif {[llength $negative] >= 2} {
    set negative [lassign $negative first second]
    lappend positive [new_gate nor $first $second]
  } else {
    set positive [lassign $positive first]
    lappend negative [new_gate inv $first]
  }
}
set select [expr {[llength $positive] ? [lindex $positive 0] : [new_gate inv [lindex $negative 0]]}]
set loads {}
foreach {bit mux pin net} $data_pins {
  set either [new_gate nor "net:[$net getName]" $select]
  lappend loads [$mux getName] $pin [new_gate inv $either]
}

# spares
# each gate takes the nearest free spare of its kind to the cells that it joins, in the order made
set kinds {nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L inv INVx2_ASAP7_75t_L}
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"} {
      set unused 0
    }
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_*_lo [$net getName]])} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free {
  puts "eco2 cone: [llength $insts] free spares $master"
}
set placed [dict create]
proc anchor {source} {
  lassign [split $source :] kind name
  if {$kind eq "gate"} {
    return [location [dict get $::placed $name]]
  }
  return [location [net_driver [[ord::get_db_block] findNet $name]]]
}
set mapping {}
foreach {name kind sources} $gates {
  set points [lmap source $sources {anchor $source}]
  foreach {mux pin load} $loads {
    if {$load eq "gate:$name"} {
      lappend points [location [$block findInst $mux]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set master [dict get $kinds $kind]
  set best ""
  foreach inst [dict get $free $master] {
    lassign [location $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2 cone: no free spare $master"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set placed $name $best
  set inputs [lsort [lmap mterm [[$best getMaster] getMTerms] {
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
  }]]
  if {[llength $inputs] != [llength $sources]} {
    error "eco2 cone: $master has [llength $inputs] inputs for [llength $sources] sources"
  }
  lappend mapping [list gate $name $master [$best getName] {*}[lmap pin $inputs source $sources {list $pin $source}]]
  puts [format "eco2 cone: %s %s on %s, %.1f um from its cells" $name $master [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

set out [open $eco_dir/cone/cone.tsv w]
puts $out "# written by flow/eco2_cone.tcl from release 2.0's final layout"
foreach term $terms {
  lassign $term net polarity covered
  puts $out [join [list term [$net getName] $polarity [join [lsort -integer $covered] ,]] "\t"]
}
foreach entry $mapping {
  set fields [lrange $entry 0 3]
  foreach pair [lrange $entry 4 end] {
    lappend fields [join $pair =]
  }
  puts $out [join $fields "\t"]
}
foreach {mux pin load} $loads {
  puts $out [join [list load $mux $pin $load] "\t"]
}
close $out
puts "eco2 cone: [llength $terms] terms, [expr {[llength $gates] / 3}] gates"
