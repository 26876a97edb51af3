# Placement check: the spine stages of each column stay beside it

source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell kinds
# The scan swap makes new masters, which the database does not mark as sequential, so go by name.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_slice {inst} {
  return [expr {[[$inst getMaster] getName] eq "agg_slice"}]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc pins_of {inst output} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"
          && [$iterm isOutputSignal] == $output ? $iterm : [continue]}
  }]
}

# The register that drives a net, and the registers that a net drives, looking through the buffers and
# inverters that synthesis put between them.
proc driver_register {net {depth 3}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list $inst]
    }
    if {$depth > 0 && [is_repeater $inst] && [llength [pins_of $inst 0]]} {
      return [driver_register [[lindex [pins_of $inst 0] 0] getNet] [expr {$depth - 1}]]
    }
  }
  return {}
}
proc load_registers {net {depth 3}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_repeater $inst] && [llength [pins_of $inst 1]]} {
      lappend found {*}[load_registers [[lindex [pins_of $inst 1] 0] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Registers that talk to a slice pin directly, and those one register further up that feed or read only
# one column, belong to that column.
set column_of [dict create]
foreach inst [$block getInsts] {
  if {![is_slice $inst]} {
    continue
  }
  regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
  set column [expr {$index % [llength $::fp_columns]}]
  foreach iterm [concat [pins_of $inst 0] [pins_of $inst 1]] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    set found [expr {[$iterm isOutputSignal] ? [load_registers $net] : [driver_register $net]}]
    foreach register $found {
      dict lappend column_of [$register getName] $column
    }
  }
}

set next_level [dict create]
dict for {name columns} $column_of {
  if {[llength [lsort -unique $columns]] != 1} {
    continue
  }
  set inst [$block findInst $name]
  set found {}
  foreach iterm [pins_of $inst 0] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend found {*}[driver_register [$iterm getNet]]
    }
  }
  foreach iterm [pins_of $inst 1] {
    lappend found {*}[load_registers [$iterm getNet]]
  }
  foreach register $found {
    if {![dict exists $column_of [$register getName]]} {
      dict lappend next_level [$register getName] [lindex $columns 0]
    }
  }
}
dict for {name columns} $next_level {
  dict lappend column_of $name {*}$columns
}

# Fences for these registers cut the spine into pieces that the control logic then spread over, which cost
# more slack than it saved, so we only check that the placer kept each one within its column and the
# halves of the channels beside it.
set report {}
set margin [expr {$::fp_channel / 2}]
foreach column $::fp_columns {
  lappend report 0 0
}
dict for {name columns} $column_of {
  if {[llength [lsort -unique $columns]] != 1} {
    continue
  }
  set column [lindex $columns 0]
  lassign [lindex $::fp_columns $column] left right
  set box [[$block findInst $name] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set index [expr {2 * $column}]
  lset report $index [expr {[lindex $report $index] + 1}]
  if {$centre < $left - $margin || $centre > $right + $margin} {
    lset report [expr {$index + 1}] [expr {[lindex $report [expr {$index + 1}]] + 1}]
  }
}
foreach {count outside} $report column {0 1 2 3} {
  puts "spine columns: column $column has $count stage registers, $outside of them outside it"
}
