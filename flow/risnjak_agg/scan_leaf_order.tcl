# Scan chains ordered by clock gate and leaf clock net, once the tree is built
#
# Each chain keeps its flip-flops, its two ends by the scan pins and its slice, and only the order of the
# flip-flops after the slice changes, so a chain stays on one leaf for many stages and only the steps between
# leaves can need hold cells.

set block [ord::get_db_block]

proc flop_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc qn_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# The scan flip-flops that feed a net, back to the first one, looking through buffers that repair put on
# a QN net in pairs of inverters or buffers. The cells seen are kept, since rethreading can leave some of
# them without loads.
proc chain_back {net} {
  global passed
  set found {}
  while {1} {
    set inst [flop_driver $net]
    if {$inst eq "NULL"} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend passed $inst
      set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
      continue
    }
    if {![string match SDFH* $master]} {
      break
    }
    set found [linsert $found 0 $inst]
    set net [[$inst findITerm SI] getNet]
  }
  return [list $found $inst]
}

# Leaf centres
set ::leaf_sum [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $::leaf_sum $leaf]} {
      lassign [dict get $::leaf_sum $leaf] count sum_x
      dict set ::leaf_sum $leaf [list [incr count] [expr {$sum_x + $x}]]
    } else {
      dict set ::leaf_sum $leaf [list 1 $x]
    }
  }
}

# The net above a leaf where the tree starts: a clock gate's output or the clock pin's net
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {![info exists root_of($name)]} {
    set inst [flop_driver $net]
    if {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set root_of($name) [clock_root [$input getNet]]
    } else {
      set root_of($name) $name
    }
  }
  return $root_of($name)
}

# Flip-flops by clock gate, then by leaf centre, then by place, since crossing from a gated branch to
# another costs more hold than crossing between two leaves of one branch.
proc by_leaf {insts descending} {
  global leaf_sum
  set items [lmap inst $insts {
    set leaf [[$inst findITerm CLK] getNet]
    lassign [dict get $leaf_sum [$leaf getName]] count sum_x
    list $inst [clock_root $leaf] [expr {$sum_x / $count}] [lindex [$inst getLocation] 0]
  }]
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set items [lsort -integer $order -index 2 [lsort -integer $order -index 3 $items]]
  return [lmap item [lsort -index 1 $items] { lindex $item 0 }]
}

proc thread_after {previous insts} {
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [qn_net $inst]
  }
  return $previous
}

proc leaf_changes {insts} {
  set changes 0
  foreach a [lrange $insts 0 end-1] b [lrange $insts 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# Chain 2s+c runs from scan_in[2s+c] straight into slice s input c, and from slice output c through its
# tail to scan_out[2s+c]. The tail's last two flip-flops stand by the scan pins and keep their places.
set before 0
set after 0
set chained 0
set ::passed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_slice"} {
    continue
  }
  regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice
  foreach pin {0 1} {
    set chain [expr {2 * $slice + $pin}]
    lassign [chain_back [[$inst findITerm "scan_in\[$pin\]"] getNet]] head
    lassign [chain_back [[$block findBTerm "scan_out\[$chain\]"] getNet]] tail source
    if {[llength $head] || [llength $tail] < 3 || $source ne $inst} {
      error "scan chain $chain is not slice $slice and its tail as the first stitch left it"
    }
    incr before [leaf_changes $tail]
    incr chained [llength $tail]

    set tail_start [[[lindex $tail 0] findITerm SI] getNet]
    set tail [concat [by_leaf [lrange $tail 0 end-2] 1] [lrange $tail end-1 end]]
    thread_after $tail_start $tail
    incr after [leaf_changes $tail]
  }
}
# Repeaters left without loads
set removed 0
set passed [lsort -unique $::passed]
set left 1
while {$left} {
  set left 0
  foreach inst $passed {
    if {[info exists gone($inst)]} {
      continue
    }
    set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
    set net [$output getNet]
    if {![llength [$net getBTerms]] && ![llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]} {
      set gone($inst) 1
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set left 1
    }
  }
}

set flops [tcl::mathop::+ {*}[lmap {leaf sums} $::leaf_sum { lindex $sums 0 }]]
if {$chained != $flops} {
  error "scan leaf order found $chained flip-flops in the chains and $flops in the design"
}
puts "scan leaf order: $before leaf changes along the chains before, $after after, [dict size $::leaf_sum] leaf nets, $removed repeaters removed"
