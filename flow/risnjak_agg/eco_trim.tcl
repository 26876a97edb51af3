# Second ECO pass, on the first one's wires: delay cells on paths short of setup become buffers

# Setup misses left by delay cells. The hold repair pads a path with the weak delay cells, and where that
# path also runs short of setup, as at the descriptor ports, each delay cell on it is tried as a plain
# buffer and kept as one if hold at every corner stays at ECO_HOLD_FLOOR (ps) or more.
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
proc trim_delay_cells {setup_below hold_floor} {
  set tried 0
  set kept 0
  set paths [find_timing_paths -path_delay max -slack_max $setup_below -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[string match scan_out_buffer_* [get_full_name $inst]]
          || ![regexp {^HB[0-9]xp67_ASAP7_75t_([RLS]+)$} $master -> flavour]} {
        continue
      }
      set setup [path_slack -path_delay max -to $end]
      replace_cell [get_full_name $inst] BUFx2_ASAP7_75t_$flavour
      incr tried
      set hold [path_slack -path_delay min -through $pin]
      if {$hold >= $hold_floor && [path_slack -path_delay max -to $end] > $setup} {
        incr kept
      } else {
        replace_cell [get_full_name $inst] $master
      }
    }
  }
  return [list [llength $paths] $tried $kept]
}
# Buffers in a row on a path short of setup. Behind the descriptor ports' long wires the slew repair left
# chains of two or three buffers that drive a few fF each, where hold at FF had 50 ps to spare. Each
# buffer on such a path, but the first behind an input port and any that drives a port, is taken out and
# put back if hold through its place falls under the floor or setup gets no better.
proc is_chain_buffer {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(BUF|HB)} $master] || [string match scan_out_buffer_* [get_full_name $inst]]
      || [string match port_buffer_* [get_full_name $inst]]} {
    return 0
  }
  set in [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  set out [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  if {[llength $in] != 1 || [llength $out] != 1} {
    return 0
  }
  # Ports stay buffered.
  foreach net [list $in $out] {
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return 0
    }
  }
  return 1
}
proc remove_chain_buffers {setup_below hold_floor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tried 0
  set kept 0
  # Names first: a removal deletes pins that later paths pass.
  set work {}
  set paths [find_timing_paths -path_delay max -slack_max $setup_below -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
          && [is_chain_buffer [get_cells -of_objects $pin]]} {
        lappend buffers [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend work [get_full_name [get_property $path endpoint]] $buffers
  }
  foreach {end_name buffers} $work {
    foreach name $buffers {
      set inst [get_cells -quiet $name]
      if {![llength $inst] || ![is_chain_buffer $inst]} {
        continue
      }
      set end [get_pins -quiet $end_name]
      if {![llength $end]} {
        set end [get_ports $end_name]
      }
      set master [get_property $inst ref_name]
      set setup [path_slack -path_delay max -to $end]
      set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
        -filter "direction == input"] { get_full_name $pin }]
      set place [[$block findInst $name] getLocation]
      # The buffer's input net takes its loads, and every path through that net is judged.
      set driver [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]] \
        -filter "direction == output"]]
      set through [path_slack -path_delay max -through [get_pins $driver]]
      remove_buffers $inst
      incr tried
      set hold [path_slack -path_delay min -to $end]
      if {$hold >= $hold_floor && [path_slack -path_delay max -to $end] > $setup
          && [path_slack -path_delay max -through [get_pins $driver]] >= min($through, $setup_below)} {
        incr kept
      } else {
        insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
          -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
          -buffer_name chain_buffer -net_name chain_buffer
      }
    }
  }
  return [list [llength $paths] $tried $kept]
}

# Hold that the weaker clock buffers took from the port inputs, to the floor only
repair_timing -hold -hold_margin $::env(ECO_HOLD_FLOOR)
lassign [trim_delay_cells $::env(ECO_SETUP_TRIM) $::env(ECO_HOLD_FLOOR)] ends tried kept
puts "eco: $ends ends under $::env(ECO_SETUP_TRIM) ps of setup, $tried delay cells tried as buffers, $kept kept"
lassign [remove_chain_buffers $::env(ECO_SETUP_TRIM) $::env(ECO_HOLD_FLOOR)] ends tried kept
puts "eco: $ends ends under $::env(ECO_SETUP_TRIM) ps of setup, $tried chain buffers taken out, $kept left out"

# What the trims leave short of setup, mostly paths inside the spine between leaves of the tree that stand
# some 50 ps apart, gets a setup repair at more effort, and hold again to the floor.
set_opt_config -area_per_period 20 -effort high
repair_timing -setup -setup_margin $::env(ECO_SETUP_TRIM) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_FLOOR)
report_worst_slack -max
report_worst_slack -min
