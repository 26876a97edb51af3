# Scan stitch at the top, by location after the first global placement
#
# Chain 2s+c runs from scan_in[2s+c] through the top's flip-flops near column s%4 to slice s chain c, and
# back through more of them to scan_out[2s+c]. Every chain starts and ends on one of the westmost
# flip-flops, next to the scan pins, so the long way to a far column lies between two registers of the
# chain and not on a port path, whose budget is half the period.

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

# Removes a net that nothing reads, with the buffers that drive only it, such as an old port buffer.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set input [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        remove_unread $input
      }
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

  # Head and tail take every other flip-flop of the chain's share, the tail in reverse order
  set head [list [lindex $ends [expr {2 * $chain}]]]
  set tail {}
  set index 0
  foreach item $items {
    if {$index % 2} { lappend tail $item } else { lappend head $item }
    incr index
  }
  set tail [lreverse $tail]
  lappend tail [lindex $ends [expr {2 * $chain + 1}]]

  # Whatever drove the slice's scan input now drives the head, and the head drives the slice.
  set slice_in [$slice findITerm "scan_in\[$pin\]"]
  set start [$slice_in getNet]
  if {$start eq "NULL"} {
    set start [port_net "scan_in\[$chain\]"]
  }
  $slice_in disconnect
  $slice_in connect [thread $start $head]

  # The tail reads the slice's scan output, and the port moves to the tail's end.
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
  puts "scan stitch: chain $chain has [llength $head] + [llength $tail] top flip-flops around slice [expr {$chain / 2}]"
}
