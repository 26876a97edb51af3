# Release 1.2 on the top's 1.1 database, metal only: REVISION bits moved to the open ties of the other value,
# and spare cells that a fix can take, with every cell kept as placed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells as in 1.1, fill and taps included
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                      [$inst getPlacementStatus]]
}

global_route -start_incremental

# Edits keep every cell. The ties and spares are dont_touch, which also bars new connections, so the flag
# is cleared around each change and set again after it.
set touched [dict create]
proc reconnect {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco r1_2: [$inst getName] has no output"
}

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

# Tie of each REVISION bit, traced back from its read data register through logic only
proc bit_tie {register} {
  global block
  set flop [$block findInst $register]
  if {$flop eq "NULL"} {
    error "eco r1_2: no register $register"
  }
  set ties {}
  set queue [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[regexp {^TIE(HI|LO)x1_} [$master getName]]} {
        lappend ties $driver
      } elseif {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  if {[llength $ties] != 1} {
    error "eco r1_2: [llength $ties] ties reach $register"
  }
  return [lindex $ties 0]
}

proc tie_value {inst} {
  return [string match TIEHI* [[$inst getMaster] getName]]
}

# A bit reads as its tie's value, as the 1.1 check of the ties has it
proc revision_ties {} {
  set ties [dict create]
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set ties $bit [bit_tie [format {u_ctrl_regs.resp_rdata[%d]$_DFFE_PP_} $bit]]
  }
  return $ties
}

proc revision_value {ties} {
  set value 0
  dict for {bit tie} $ties {
    set value [expr {$value | ([tie_value $tie] << $bit)}]
  }
  return $value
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

# Each changed bit takes the nearest open tie of the other value. Pairs are taken shortest first, so two
# bits never share a tie, and a tie freed by this change is not reused in the same round.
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

# Loads of each changed bit's tie net onto the chosen tie
set removed_nets {}
foreach bit $changed_bits {
  if {![dict exists $assigned $bit]} {
    error "eco r1_2: no open tie of the other value left for bit $bit"
  }
  lassign [dict get $assigned $bit] other length
  set tie [dict get $bit_ties $bit]
  set old_net [[output_iterm $tie] getNet]
  set new_net [odb::dbNet_create $block eco_r1_2_revision_$bit]
  $new_net setSigType SIGNAL
  reconnect [output_iterm $other] $new_net
  foreach iterm [loads $old_net] {
    reconnect $iterm $new_net
  }
  puts [format "eco r1_2: bit %d from %s to %s, %.2f um apart" $bit [$tie getName] [$other getName] \
            [expr {$length / $dbu}]]

  # The old tie is left open, as its opposite was
  set wire [$old_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  reconnect [output_iterm $tie] NULL
  dict unset touched [$old_net getName]
  lappend removed_nets [$old_net getName]
  $old_net setDoNotTouch 0
  odb::dbNet_destroy $old_net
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

# A fix built from spares, written as spare_hookup calls
if {[info exists ::env(ECO_SPARE_EDITS)] && $::env(ECO_SPARE_EDITS) ne ""} {
  source $::env(ECO_SPARE_EDITS)
}

# Wires of the changed nets only
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_r1_2_drc.rpt -verbose 1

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
puts "eco r1_2: [llength $changed_bits] bits changed, cells changed $cells_changed, nets rerouted $rerouted,\
      nets removed [llength $removed_nets]"
if {$cells_changed} {
  error "eco r1_2: $cells_changed cells differ from the 1.1 database"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco r1_2: done"
