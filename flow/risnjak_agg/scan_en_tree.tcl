# scan_en as a balanced buffer tree on the routed top. The flow sees scan_en only under case analysis, so its
# repair strings the net through the die (69 buffers deep, 6.4 ns from the port at SS). This stage takes the
# buffers out and builds the tree from the sinks up: groups of nearby sinks, each under a buffer at its middle,
# then groups of those buffers, up to one root beside the port. The tree is then sized against the shift
# constraints, in which scan_en is free, with every other cell and net held, and routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route_shift.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout $::env(SCAN_EN_LEAF_FANOUT)
set branch_fanout $::env(SCAN_EN_BRANCH_FANOUT)

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The net as routed
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set buffers {}
set sinks {}
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[regexp {^INV} $master]} {
      error "scan_en tree: inverter [$inst getName] on the net"
    } else {
      lappend sinks $iterm
    }
  }
}
set depth_note [llength $buffers]
puts "scan_en tree: [llength $buffers] buffers and [llength $sinks] sinks as routed"

# Out with the old buffers
set old_nets [list $port_net]
foreach inst $buffers {
  lappend old_nets [[$inst findITerm Y] getNet]
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach net $old_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst $buffers {
  odb::dbInst_destroy $inst
}
foreach net [lrange $old_nets 1 end] {
  odb::dbNet_destroy $net
}

# Groups of at most N points by halving along the longer side; a point is {x y payload}
proc groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [groups [lrange $sorted $half end] $limit]]
}

proc middle {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set new_insts {}
proc tree_buffer {master name location} {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  return $inst
}

proc drive {inst name points} {
  global block
  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
}

set points {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set level 0
set limit $leaf_fanout
while {[llength $points] > $branch_fanout} {
  set next {}
  set index 0
  foreach group [groups $points $limit] {
    set location [middle $group]
    set name scan_en_tree_l${level}_$index
    set inst [tree_buffer [expr {$level ? "BUFx12f_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_R"}] $name $location]
    drive $inst ${name}_net $group
    lappend next [list {*}$location [$inst findITerm A]]
    incr index
  }
  puts "scan_en tree: level $level, [llength $next] buffers"
  set points $next
  set limit $branch_fanout
  incr level
}
set box [$port getBBox]
set root [tree_buffer BUFx12f_ASAP7_75t_R scan_en_tree_root \
              [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
drive $root scan_en_tree_root_net $points
[$root findITerm A] connect $port_net
puts "scan_en tree: root and [expr {$level + 1}] levels, [llength $new_insts] buffers"

proc legalize {} {
  global block start
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      $inst setPlacementStatus [lindex [dict get $start $name] 0]
    }
  }
  check_placement -verbose
}
legalize

# Sizing and hold of the tree in shift mode, everything else held
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [string match scan_en_tree_* [$net getName]]
      || $net eq $port_net} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_route_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts "scan_en tree: shift mode before repair"
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -hold -hold_margin $::env(SCAN_EN_HOLD_MARGIN)
puts "scan_en tree: shift mode after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -from [get_ports scan_en] -format end -group_path_count 5
report_checks -path_delay min -from [get_ports scan_en] -format end -group_path_count 5
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Hold at the scan outputs, which only this mode times: a delay cell after the driver of each one short of
# PORT_HOLD_TARGET (ps), the flat reading of the port budgets being about 16 ps earlier than this one
set target $::env(PORT_HOLD_TARGET)
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set index 0
foreach port [get_ports scan_out*] {
  set paths [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths] || [set before [get_property [lindex $paths 0] slack]] >= $target} {
    continue
  }
  set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $port] \
                  -buffer_name scan_out_hold_$index -net_name scan_out_hold_${index}_net]
  foreach cell [lrange $cells 1 end] {
    if {[get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack] >= $target} {
      break
    }
    replace_cell $buffer $cell
  }
  puts [format "scan_en tree: %s hold %.1f ps, %s, now %.1f ps" [get_full_name $port] $before \
            [get_property $buffer ref_name] [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]]
  incr index
}
legalize

# Route the tree's nets, and every net of a cell that moved
set nets [dict create [$port_net getName] $port_net]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "scan_en tree: $depth_note buffers removed, [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_en_tree_*]] in the tree, [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_scan_en_tree_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "scan_en tree: done"
