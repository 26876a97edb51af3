# Release 1.2 on the top's 1.1 layout, metal only: REVISION bits moved to the open ties of the other value,
# and spare cells that a fix can take, with every cell kept as placed. Every net that the change does not
# touch is held as special wiring, so the router draws the touched nets alone, around fixed neighbours.
# The touched nets' wiring is then spliced into the 1.1 DEF by scripts/def_splice.py.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells as in 1.1, fill and taps included
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                      [$inst getPlacementStatus]]
}

# Nets whose pins change
set touched [dict create]
proc reconnect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}

source [file join [file dirname [info script]] revision_ties.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}

proc loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

if {[scan $::env(REVISION_VALUE) %i revision] != 1 || $revision < 0 || $revision > 0xffff} {
  error "eco r1_2: REVISION_VALUE $::env(REVISION_VALUE) is not a 16-bit value"
}
set bit_ties [revision_ties]
puts [format "eco r1_2: REVISION 0x%04x in the database, 0x%04x wanted" [revision_value $bit_ties] $revision]

# Ties whose output drives nothing, by value
set open_ties {0 {} 1 {}}
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]] && ![llength [loads [[output_iterm $inst] getNet]]]} {
    dict lappend open_ties [tie_value $inst] $inst
  }
}
puts "eco r1_2: open ties [llength [dict get $open_ties 0]] low and [llength [dict get $open_ties 1]] high"

# Each changed bit takes the nearest open tie of the other value, shortest pairs first, so that two bits
# never share a tie
set pairs {}
set changed_bits {}
dict for {bit tie} $bit_ties {
  set wanted [expr {($revision >> $bit) & 1}]
  if {$wanted == [tie_value $tie]} {
    continue
  }
  lappend changed_bits $bit
  foreach other [dict get $open_ties $wanted] {
    lappend pairs [list [distance [centre $tie] [centre $other]] $bit $other]
  }
}
set assigned [dict create]
set used [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair length bit other
  if {![dict exists $assigned $bit] && ![dict exists $used [$other getName]]} {
    dict set assigned $bit [list $other $length]
    dict set used [$other getName] 1
  }
}

# The bit's net keeps its name and loads and takes the other tie as its driver; the old tie is left open,
# as its opposite was
foreach bit $changed_bits {
  if {![dict exists $assigned $bit]} {
    error "eco r1_2: no open tie of the other value left for bit $bit"
  }
  lassign [dict get $assigned $bit] other length
  set tie [dict get $bit_ties $bit]
  set net [[output_iterm $tie] getNet]
  reconnect [output_iterm $tie] NULL
  if {[[output_iterm $other] getNet] ne "NULL"} {
    reconnect [output_iterm $other] NULL
  }
  reconnect [output_iterm $other] $net
  puts [format "eco r1_2: bit %d net %s from %s to %s, %.2f um apart" $bit [$net getName] [$tie getName] \
            [$other getName] [expr {$length / $dbu}]]
}
set now [revision_value [revision_ties]]
puts [format "eco r1_2: REVISION 0x%04x after the rewiring" $now]
if {$now != $revision} {
  error "eco r1_2: the ties give 0x[format %04x $now]"
}

# Spare hookup for a fix: spare KIND of the group nearest to X Y (um), with the inputs given as pin and net
# name pairs taken off the group's tie net, and its output on OUTPUT (a new net unless it exists)
proc spare_hookup {kind x y inputs output} {
  global block dbu
  set point [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
  set best NULL
  set best_length 1e30
  foreach inst [$block getInsts] {
    if {![regexp "^(spare_g\[0-9\]+)_${kind}\$" [$inst getName]] || [[output_iterm $inst] getNet] ne "NULL"} {
      continue
    }
    set length [distance $point [centre $inst]]
    if {$length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq "NULL"} {
    error "eco r1_2: no free spare $kind"
  }
  regexp {^(spare_g[0-9]+)_} [$best getName] -> group
  set tie_net [$block findNet ${group}_tie_low]
  foreach {pin net_name} $inputs {
    set iterm [$best findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "eco r1_2: no pin $pin on [$best getName] or no net $net_name"
    }
    if {[$iterm getNet] ne $tie_net} {
      error "eco r1_2: [$best getName]/$pin is not on ${group}_tie_low"
    }
    reconnect $iterm $net
  }
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
    $net setSigType SIGNAL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "eco r1_2: $output is already driven by [[$iterm getInst] getName]"
    }
  }
  reconnect [output_iterm $best] $net
  puts [format "eco r1_2: spare %s, %.2f um from the point asked, drives %s" [$best getName] \
            [expr {$best_length / $dbu}] $output]
  return [$best getName]
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# A fix built from spares, written as spare_hookup calls and plain reconnects
if {[info exists ::env(ECO_SPARE_EDITS)]} {
  foreach edits $::env(ECO_SPARE_EDITS) {
    source $edits
  }
}

# Touched nets lose their wires; every other routed net is held as special wiring of the same shapes,
# which the router keeps as fixed metal and does not route
proc hold_net {net} {
  global shape shapes
  set wire [$net getWire]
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
}

# Neighbours that the router may move, named where a held wire leaves a touched pin no access. Their wires
# must lie on the layers that the change remakes anyway, which are the routing layers given and the cuts
# and pads below them.
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
set tech [[ord::get_db] getTech]
set remade {}
for {set level 1} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
  lappend remade M$level
  if {$level < [[$tech findLayer $top] getRoutingLevel]} {
    lappend remade V$level
  }
}
proc wire_layers {wire} {
  global shape shapes
  set found [dict create]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set found [$layer getName] 1
      }
      foreach box [$via getBoxes] {
        dict set found [[$box getTechLayer] getName] 1
      }
    } else {
      dict set found [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $found]
}
set released [expr {[info exists ::env(ECO_RELEASED_NETS)] ? $::env(ECO_RELEASED_NETS) : {}}]
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco r1_2: released net $name is not a routed net"
  }
  foreach layer [wire_layers [$net getWire]] {
    if {$layer ni $remade} {
      error "eco r1_2: released net $name has wiring on $layer, outside the remade layers $remade"
    }
  }
  dict set touched $name 1
  puts "eco r1_2: $name released to the router"
}

set rerouted {}
set held 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[dict exists $touched [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {$pins > 1} {
      lappend rerouted [$net getName]
    }
  } elseif {$wire ne "NULL"} {
    hold_net $net
    incr held
  } elseif {$pins > 1} {
    lappend unrouted [$net getName]
  }
}
puts "eco r1_2: [llength $rerouted] nets to route, $held held as special wiring, [llength $unrouted] without wires"
if {[llength $unrouted]} {
  error "eco r1_2: nets with pins but no wires in the start layout: [lrange $unrouted 0 9]"
}

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(ECO_REPORTS)/eco_r1_2_drc.rpt -verbose 1
set report [open $::env(ECO_REPORTS)/eco_r1_2_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco r1_2: $violations router violations"
if {$violations} {
  error "eco r1_2: $violations violations left, see $::env(ECO_REPORTS)/eco_r1_2_drc.rpt"
}

# Every cell as in 1.1
set cells_changed 0
set remaining 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[dict exists $start $name]} {
    incr remaining
  }
  if {![dict exists $start $name] || [dict get $start $name] ne $now} {
    incr cells_changed
  }
}
incr cells_changed [expr {[dict size $start] - $remaining}]
if {$cells_changed} {
  error "eco r1_2: $cells_changed cells differ from the 1.1 layout"
}

# Touched nets, for the splice
set list [open $::env(ECO_NETS) w]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "eco r1_2: $name has no wire after routing"
  }
  puts $list $name
}
close $list
puts "eco r1_2: [llength $changed_bits] bits changed, cells changed $cells_changed, nets rerouted\
      [llength $rerouted]: $rerouted"
write_def $::env(ECO_OUT_DEF)
puts "eco r1_2: done"
