# Registers on port paths near their clock's mean arrival, on the routed top

# Port budgets count from the mean clock arrival of all registers, and the sign-off holds the registers on port
# paths within 5% of the period of it at every corner. On the routed top of one layout the tree clocked
# result packer registers 37 ps ahead of the mean at SS, where the estimates after the tree had them within
# 7 ps, so this runs on extracted parasitics. The clock buffer that drives an early group is made weaker,
# which keeps its nets and their extraction, until every port register on its net lies within
# PORT_CLOCK_WINDOW (ps) of the mean at every corner, or the next weaker buffer would leave a register late or
# a clock slew at SS over PORT_CLOCK_SLEW (ps; the sign-off holds clock pins to 60 ps at TT).
set scenes [lmap item [sta::scenes] { $item name }]
set window $::env(PORT_CLOCK_WINDOW)

proc port_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# The clock pins of the registers that a port reaches, or that reach a port, through logic alone. Clock
# ports and scan_en, which the mode holds constant, start no port path.
proc port_register_clocks {} {
  set found [dict create]
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name eq "scan_en"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "agg_slice" || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      if {[llength $clock_pin] == 1} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

# Mean clock arrivals by corner and clock. A few hundred of 17,000 registers move, which shifts the mean by
# a few tenths of a ps, so the means are taken once.
set means [dict create]
foreach scene $scenes {
  foreach clock [all_clocks] {
    dict set means $scene [get_name $clock] [mean_clock_arrival [get_name $clock] $scene]
  }
}

# Earliest and latest gap to the clock's mean of the given clock pins, over the corners
proc port_gaps {pins scenes} {
  global means
  set earliest 1e9
  set latest -1e9
  foreach scene $scenes {
    foreach pin $pins {
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      set gap [expr {[port_arrival $pin $scene] - [dict get $means $scene $clock]}]
      set earliest [expr {min($earliest, $gap)}]
      set latest [expr {max($latest, $gap)}]
    }
  }
  return [list $earliest $latest]
}

# Worst clock slew of a net's loads, at the slow corner, in ps
proc load_slew {net} {
  tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    get_property $pin slew_max_rise
  }]
}

set registers [port_register_clocks]
lassign [port_gaps $registers $scenes] earliest latest
puts [format "port clocks: %d port registers from %.1f to %.1f ps of the mean" [llength $registers] $earliest $latest]

# A weaker buffer draws less on its parent, which brings its neighbours earlier, so the early groups are
# found again for up to three rounds.
set resized 0
for {set round 0} {$round < 3} {incr round} {
  # Early port registers by the clock net that drives them
  set groups [dict create]
  foreach scene $scenes {
    foreach pin $registers {
      lassign [port_gaps [list $pin] [list $scene]] gap
      if {$gap < -$window} {
        dict set groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] $pin
      }
    }
  }

  # Clock buffers from strongest to weakest
  set sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  dict for {net pins} $groups {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set name [get_full_name $driver]
    set master [get_property $driver ref_name]
    set on_net [lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      expr {[lsearch -exact [lmap r $registers { get_full_name $r }] [get_full_name $pin]] >= 0 ? $pin : [continue]}
    }]
    set at [lsearch -exact $sizes $master]
    if {$at < 0} {
      puts "port clocks: $name ($master) drives early port registers and is no tree buffer"
      continue
    }
    set chosen $master
    foreach size [lrange $sizes [expr {$at + 1}] end] {
      replace_cell $name $size
      lassign [port_gaps $on_net $scenes] low high
      if {$high > $window || [load_slew $net] > $::env(PORT_CLOCK_SLEW)} {
        replace_cell $name $chosen
        break
      }
      set chosen $size
      if {$low >= -$window} {
        break
      }
    }
    if {$chosen ne $master} {
      incr resized
    }
    lassign [port_gaps $on_net $scenes] low high
    puts [format "port clocks: %s %s to %s, %d port registers on %s from %.1f to %.1f ps, slew %.1f ps" \
      $name $master $chosen [llength $on_net] $net $low $high [load_slew $net]]
  }
  if {![dict size $groups]} {
    break
  }
}
# Groups still early whose buffer stands at the slew bound: the buffer one level up, which drives it and its
# neighbours, is made weaker while no port register under it comes out late and no leaf's slew goes over.
set port_names [dict create]
foreach pin $registers {
  dict set port_names [get_full_name $pin] 1
}
set parents [dict create]
foreach scene $scenes {
  foreach pin $registers {
    lassign [port_gaps [list $pin] [list $scene]] gap
    if {$gap >= -$window} {
      continue
    }
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set up [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
    dict set parents [get_full_name $up] 1
  }
}
dict for {up -} $parents {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $up] -filter "direction == output"]]
  set name [get_full_name $driver]
  set master [get_property $driver ref_name]
  set at [lsearch -exact $sizes $master]
  if {$at < 0} {
    puts "port clocks: $name ($master) is no tree buffer"
    continue
  }
  # The port registers and the leaf nets under it
  set leaves {}
  set under {}
  foreach load [get_pins -of_objects [get_nets $up] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[lsearch -exact $sizes [get_property $cell ref_name]] < 0} {
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    lappend leaves [get_full_name $net]
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
      if {[dict exists $port_names [get_full_name $sink]]} {
        lappend under $sink
      }
    }
  }
  if {![llength $under]} {
    continue
  }
  set chosen $master
  foreach size [lrange $sizes [expr {$at + 1}] end] {
    replace_cell $name $size
    lassign [port_gaps $under $scenes] low high
    set slew [tcl::mathfunc::max {*}[lmap net $leaves { load_slew $net }]]
    if {$high > $window || $slew > $::env(PORT_CLOCK_SLEW)} {
      replace_cell $name $chosen
      break
    }
    set chosen $size
    incr resized
    if {$low >= -$window} {
      break
    }
  }
  lassign [port_gaps $under $scenes] low high
  puts [format "port clocks: %s %s to %s above %d leaves, %d port registers from %.1f to %.1f ps" \
    $name $master $chosen [llength $leaves] [llength $under] $low $high]
}

lassign [port_gaps $registers $scenes] earliest latest
puts [format "port clocks: %d tree buffers made weaker, port registers from %.1f to %.1f ps of the mean" \
  $resized $earliest $latest]
