# Hold on the input ports' paths of the routed top, on its own extraction. The budgets count from the mean
# clock arrival at the registers; read flat with the slices' registers, that mean comes about 16 ps earlier
# than the top's own, so a port path needs that much more hold than the top alone shows. A buffer or delay
# cell goes in front of each port register short of PORT_HOLD_TARGET (ps) at the fast corner, after its path's
# low-Vt cells go back to regular Vt: the least that reaches it, or the largest that keeps setup at the slow
# corner to PORT_SETUP_WATCH (ps).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(PORT_HOLD_TARGET)
set watch $::env(PORT_SETUP_WATCH)

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PORT_HOLD_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

proc slack_at {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

remove_fillers
global_route -start_incremental

set ends {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $target \
                  -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  lappend ends [list [get_full_name $pin] [get_property $path slack]]
}
puts "port hold: [llength $ends] port register inputs under $target ps"

# Candidates from the least delay up; a path whose setup the least one already breaks keeps no cell
set cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set added {}
set left {}
set index 0
foreach entry $ends {
  lassign $entry name before
  set pin [get_pins $name]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  # First the path's low-Vt buffers and delay cells back to regular Vt, a cell at a time, each kept only
  # while setup keeps the watch
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  set swapped 0
  foreach point [get_property $path points] {
    if {[slack_at $pin min] >= $target} {
      break
    }
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $point_pin]
    set master [get_property $cell ref_name]
    if {![regexp {^((HB[0-9]xp67|BUFx[0-9]+f?)_ASAP7_75t_)L$} $master -> family]} {
      continue
    }
    replace_cell $cell ${family}R
    if {[slack_at $pin max] < $watch} {
      replace_cell $cell $master
    } else {
      incr swapped
    }
  }
  if {[slack_at $pin min] >= $target} {
    puts [format "port hold: %s %.1f ps, %d cells to regular Vt, hold %.1f setup %.1f ps" $name $before $swapped \
              [slack_at $pin min] [slack_at $pin max]]
    continue
  }
  set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location $location \
                  -buffer_name port_hold_$index -net_name port_hold_${index}_net]
  set kept ""
  foreach cell $cells {
    if {$cell ne [lindex $cells 0]} {
      replace_cell $buffer $cell
    }
    if {[slack_at $pin max] < $watch} {
      break
    }
    set kept $cell
    if {[slack_at $pin min] >= $target} {
      break
    }
  }
  if {$kept eq ""} {
    # Take the cell out again: the register's pin back on the net that fed the cell
    set cell_inst [$block findInst [get_full_name $buffer]]
    set in_net [[$cell_inst findITerm A] getNet]
    set out_net [[$cell_inst findITerm Y] getNet]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    $iterm disconnect
    odb::dbInst_destroy $cell_inst
    odb::dbNet_destroy $out_net
    $iterm connect $in_net
    lappend left $name
    puts [format "port hold: %s %.1f ps, %d cells to regular Vt and no cell added (setup), hold %.1f setup %.1f ps" \
              $name $before $swapped [slack_at $pin min] [slack_at $pin max]]
    incr index
    continue
  }
  if {$kept ne [get_property $buffer ref_name]} {
    replace_cell $buffer $kept
  }
  puts [format "port hold: %s %.1f ps, %d cells to regular Vt and %s, hold %.1f setup %.1f ps" $name $before \
            $swapped $kept [slack_at $pin min] [slack_at $pin max]]
  lappend added [get_full_name $buffer]
  incr index
}
puts "port hold: [llength $left] left without a cell"

# Legalize the new cells with the rest locked, then route their nets and those of the cells that moved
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
set nets [dict create]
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
puts "port hold: [llength $added] delay cells, [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_port_hold_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "port hold: done"
