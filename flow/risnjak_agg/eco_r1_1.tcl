# Release 1.1 on the top's 1.0 database: the read-data cones of REVISION's bits copied in from the new
# netlist, the gates they replace swept, a tie of the other value beside each bit's tie, spare groups in free
# sites, and delay cells on the thinnest port paths swapped in place

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

# Cells as routed, with their status, masters, places and nets
set start [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start $name [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
  dict set nets_before $name [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] ? [[$iterm getNet] getName] : [continue]}
  }]
}

# Timing of the 1.0 layout, on its own extraction
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
puts "eco r1_1 before:"
report_worst_slack -max
report_worst_slack -min

# Delay cells on the descriptor ports' paths. Flat timing counts the port budgets from a reference register
# that the slices' registers pull later, and read +0.7 ps on this path at SS where sign-off reads +9.9 ps.
# The regular-Vt delay cells there become their low-Vt twins of the same footprint, so no wire changes,
# and each swap stays only where hold at every corner keeps ECO_HOLD_FLOOR (ps).
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
set swapped 0
set tried 0
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_WATCH) \
                  -group_path_count 200 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(HB[0-9]xp67_ASAP7_75t_)R$} $master -> family]} {
      continue
    }
    set setup [worst_path_slack -path_delay max -to $end]
    replace_cell [get_full_name $inst] ${family}L
    incr tried
    set hold [worst_path_slack -path_delay min -through $pin]
    if {$hold >= $::env(ECO_HOLD_FLOOR) && [worst_path_slack -path_delay max -to $end] > $setup} {
      incr swapped
      puts "eco r1_1: [get_full_name $inst] $master to ${family}L, hold [format %.1f $hold] ps"
    } else {
      replace_cell [get_full_name $inst] $master
    }
  }
}
puts "eco r1_1: $swapped of $tried delay cells swapped in place"
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# Netlist edits, by the calls of the generated file
set new_insts {}
set old_nets {}
set bit_ties {}
proc eco_inst {master_name name} {
  global block db new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco r1_1: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco r1_1: $name is already in the database"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
proc eco_net {variable name} {
  global block
  upvar #0 $variable net
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco r1_1: net $name is already in the database"
  }
}
proc eco_pin {inst_name pin net} {
  global block
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco r1_1: $inst_name has no pin $pin"
  }
  $iterm connect $net
}
# A cone reads a register of the 1.0 layout through a buffer of its own beside that register, so that the
# register's own paths see one small load more and not the cone's wire.
set tap_insts {}
proc eco_leaf {variable inst_name pin} {
  global block db tap_insts
  upvar #0 $variable net
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco r1_1: no $inst_name in the database"
  }
  set leaf_net [[$inst findITerm $pin] getNet]
  if {$leaf_net eq "NULL"} {
    error "eco r1_1: $inst_name/$pin drives no net"
  }
  set name eco_r1_1_tap_[llength $tap_insts]
  set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  [$tap findITerm A] connect $leaf_net
  set net [odb::dbNet_create $block ${name}_out]
  [$tap findITerm Y] connect $net
  $tap setLocation {*}[$inst getLocation]
  $tap setPlacementStatus PLACED
  lappend tap_insts $tap
}
proc eco_port_leaf {variable port} {
  global block
  upvar #0 $variable net
  set net [[$block findBTerm $port] getNet]
}
proc eco_target {inst_name pin net} {
  global block old_nets
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}
proc eco_bit_tie {inst_name bit value} {
  global bit_ties
  lappend bit_ties [list $inst_name $bit $value]
}
source $::env(ECO_EDITS)

# Gates left without a load: the old read-data cones
proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|ICG)} [$master getName]]
                && ![$inst isDoNotTouch]}]
}
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength $drivers] != 1 || ![is_gate [lindex $drivers 0]]} {
    continue
  }
  set gate [lindex $drivers 0]
  set outputs_loaded 0
  foreach iterm [$gate getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && [llength [$other getITerms]] > 1} {
      set outputs_loaded 1
    }
  }
  if {$outputs_loaded} {
    continue
  }
  set inputs {}
  foreach iterm [$gate getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$other isSpecial] && [$iterm isInputSignal]} {
      lappend inputs [$other getName]
    }
  }
  lappend removed [$gate getName]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
puts "eco r1_1: [llength $new_insts] cells copied in, [llength $tap_insts] buffers at registers read, [llength $removed] gates swept"
set report [open $::env(ECO_REPORT) w]
puts $report "# Gates of the 1.0 read-data cones that the ECO removed"
foreach name [lsort $removed] {
  puts $report $name
}
close $report

# New cells start at the centre of the placed cells they connect to
proc place_at_neighbours {insts} {
  set pending $insts
  for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
    set later {}
    foreach inst $pending {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour isPlaced]} {
            set box [$neighbour getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      } else {
        lappend later $inst
      }
    }
    set pending $later
  }
  if {[llength $pending]} {
    error "eco r1_1: [llength $pending] new cells have no placed neighbour"
  }
}
place_at_neighbours $new_insts

# Each bit's tie keeps a tie of the other value beside it
foreach entry $bit_ties {
  lassign $entry name bit value
  set tie [$block findInst $name]
  set other [expr {$value eq "HI" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
  set alternative [odb::dbInst_create $block [$db findMaster $other] revision_alt_$bit]
  $alternative setLocation {*}[$tie getLocation]
  $alternative setPlacementStatus PLACED
  $alternative setDoNotTouch 1
  $tie setDoNotTouch 1
}
puts "eco r1_1: [llength $bit_ties] revision bits, each with a tie of the other value"

source $::env(ECO_FLOW_DIR)/eco_spares.tcl

# Only the new cells move into free sites
proc legalize_new_cells {} {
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
legalize_new_cells

# The copied cones come as synthesis sized them, for short wires. They are sized and buffered for their
# placed wires, with every start cell, and every net that reaches no new cell, kept as it is.
set kept_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set reaches_new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start [[$iterm getInst] getName]]} {
      set reaches_new 1
      break
    }
  }
  if {!$reaches_new} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
foreach spare [concat $spare_cells [lmap entry $bit_ties {$block findInst [lindex $entry 0]}]] {
  $spare setDoNotTouch 1
}
# The placed estimate read these cones 20 ps better than the routed extraction, so setup is aimed
# ECO_CONE_MARGIN (ps) past the target.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts "eco r1_1: copied cones before repair:"
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $::env(ECO_CONE_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_FLOOR)
puts "eco r1_1: copied cones after repair:"
report_worst_slack -max
report_worst_slack -min
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
legalize_new_cells

# Every net of a new or removed cell is routed again. A cell swapped for its twin of another Vt keeps its
# pins and its wires.
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 2] eq [$inst getLocation]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $removed {
  foreach net_name [dict get $nets_before $name] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set nets $net_name $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco r1_1: $changed cells new, [llength $removed] removed, [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_r1_1_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco r1_1: done"
