# Scan stitch at the top, by location after the first global placement
#
# Chain 2s+c runs from scan_in[2s+c] into slice s chain c, as the RTL connects them, and from the slice's
# scan output through the top's flip-flops near column s%4 to scan_out[2s+c].

set block [ord::get_db_block]
set columns 4
set slices 8

# Slices by index
set slice_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "agg_slice"} {
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slice_of $index $inst
  }
}

# Top flip-flops, split first by column (x), then by row (y), then between the slice's two chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set ends [lrange $flops 0 [expr {4 * $slices - 1}]]
set flops [lrange $flops [expr {4 * $slices}] end]
set total [llength $flops]
set members [dict create]
for {set column 0} {$column < $columns} {incr column} {
  set group [lrange $flops [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
  set group [lsort -integer -index 2 $group]
  set half [expr {[llength $group] / 2}]
  foreach slice [list $column [expr {$column + $columns}]] part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
    # Neighbours in a chain share a clock gate where they can, since a gated branch runs 100 ps and more
    # behind the free one and every crossing between them needs hold buffers.
    set part [lsort -index 3 [lsort -integer -index 1 $part]]
    set index 0
    foreach item $part {
      dict lappend members [expr {2 * $slice + $index % 2}] $item
      incr index
    }
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with every cell that then drives nothing, such as an old port
# buffer or a delay cell that timing repair had put on the port path.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst [lsort -unique $drivers] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set read 1 }
    }
    if {$read} {
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    puts "scan stitch: removed [$inst getName] ([$master getName]), which drove nothing"
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      remove_unread $input
    }
  }
}

# Threads the flip-flops one after the other from a net, and returns the last output.
proc thread {previous items} {
  foreach item $items {
    set si [[lindex $item 0] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [lindex $item 0] QN]
  }
  return $previous
}

for {set chain 0} {$chain < 2 * $slices} {incr chain} {
  set slice [dict get $slice_of [expr {$chain / 2}]]
  set pin [expr {$chain % 2}]
  set items [expr {[dict exists $members $chain] ? [dict get $members $chain] : {}}]

  # The slice's scan input keeps the port as the RTL has it. The chain then runs from the slice's scan
  # output through the chain's share of the top's flip-flops and ends on two of the westmost ones, next
  # to the scan pins, so the long way back lies between two registers of the chain.
  set tail [concat $items [list [lindex $ends [expr {2 * $chain}]] [lindex $ends [expr {2 * $chain + 1}]]]]

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set last [thread [output_net $slice "scan_out\[$pin\]"] $tail]
  set old_out [$out_port getNet]
  if {$old_out ne $last} {
    $out_port disconnect
    $out_port connect $last
    if {$old_out ne "NULL"} {
      remove_unread $old_out
    }
  }
  # The slice's scan input reaches its port, through the port buffer if there is one.
  set net [[$slice findITerm "scan_in\[$pin\]"] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $driver] != 1 || ![regexp {^(BUF|HB)} [[[lindex $driver 0] getMaster] getName]]} {
      break
    }
    set net [[lindex [lmap iterm [[lindex $driver 0] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$chain\]"] < 0} {
    set seen [expr {$net eq "NULL" ? "no net" : "[$net getName]: [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] }]"}]
    error "slice [expr {$chain / 2}] scan_in\[$pin\] does not reach scan_in\[$chain\] ($seen)"
  }
  puts "scan stitch: chain $chain has slice [expr {$chain / 2}] then [llength $tail] top flip-flops"
}
