# First ECO pass: port buffers, the setup and hold repairs and the slew fixes on the routed top

set block [ord::get_db_block]

# Port buffers on the scan outputs. The stitch leaves each port on its chain's last flip-flop, an
# s_axil_aclk register that the tree clocks some 50 ps ahead of the core's mean arrival, so at FF the
# shift-mode output hold misses by a few ps. A delay cell gives the port its buffer and that margin.
set port_buffer [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [expr {[$box xMax] + 2000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "eco: $buffered scan output port buffers"
if {$buffered != 16} {
  error "expected 16 scan outputs, found $buffered"
}

# A port buffer on every input. The timing repair after the clock tree can take out the buffer at an
# input whose value the functional mode holds, such as scan_en, and leave flip-flops on the port's net.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in {clk s_axil_aclk}} {
    continue
  }
  set direct [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {![llength $direct]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set loads [odb::dbNet_create $block "port_loads_$name"]
  foreach iterm $direct {
    $iterm disconnect
    $iterm connect $loads
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $loads
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 2000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr rebuffered [llength $direct]
}
puts "eco: $rebuffered loads on input ports' own nets moved behind a port buffer"

# Plain buffers on the port paths. The timing repair buffers with the weak delay cells too, and two of
# them in a row cost the descriptor port 3 ps at sign-off. Hold cells and the scan outputs' delay cells
# stay, and the hold repair below answers for any path that the swap makes faster.
proc buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]
      || ![regexp {^HB[0-9]xp67_ASAP7_75t_([RLS]+)$} $master -> flavour]} {
    return ""
  }
  return BUFx2_ASAP7_75t_$flavour
}
proc swap_port_delay_cells {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
          continue
        }
        set other [lmap pin [$inst getITerms] {
          expr {($input ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
        }]
        if {[llength $other] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set cell [buffer_cell $inst]
        if {$cell ne ""} {
          replace_cell [$inst getName] $cell
          incr swapped
        }
        set next [lindex $other 0]
      }
      set net $next
    }
  }

  return $swapped
}
puts "eco: [swap_port_delay_cells] delay cells on port paths swapped for buffers"

# The new wires come out slower than the repair estimates them (up to 19 ps), and the sign-off
# extraction read the top about 9 ps worse again, so the repair aims 35 ps past zero.
# The repair stopped where its default price of area per period judged further steps too dear (RSZ-9933),
# with room to spare in the top's rows, so area counts for less here.
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 35 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The repairs put delay cells on port paths again, so they are swapped once more, and hold cells come
# back only where hold needs them.
puts "eco: [swap_port_delay_cells] delay cells on port paths swapped for buffers after the repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Slews with margin. The sign-off timer read eight pins up to 0.338 ns, against 0.32, where our own
# extraction had them under 0.304. The design repair, with or without that margin, buffered some 240
# spine nets into the slices as well and lost up to 290 ps, so it does not run here. Only the drivers
# of the pins over 0.27 ns are sized up, the slices' inputs aside. The scan enable tree is constant in
# this mode, so its case analysis is lifted meanwhile.
sta::make_equiv_cells [get_lib_cells *]
proc next_size {master} {
  if {![regexp {^([A-Z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_([RLS]+)$} $master -> family - - flavour]} {
    return ""
  }
  # The timing repair also buffers with the weak delay cells, and a plain buffer takes their place.
  if {[string match HB* $family]} {
    return BUFx2_ASAP7_75t_$flavour
  }
  # Each cell stands in the library of every corner, and the first serves.
  set current [lindex [get_lib_cells */$master] 0]
  set area [get_property $current area]
  set best ""
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[string match *xp* $name] || [sta::equiv_cells $current $cell] == 0} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < [lindex $best 1])} {
      set best [list $name $cell_area]
    }
  }
  return [lindex $best 0]
}

unset_case_analysis [get_ports scan_en]
set_max_transition 270 [current_design]
for {set round 0} {$round < 3} {incr round} {
  set report [with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "agg_slice"} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver [get_cells -of_objects $pin]
    } else {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    }
    if {[llength $driver] == 1 && [get_property $driver ref_name] ne "agg_slice"} {
      dict set drivers [get_full_name $driver] [get_property $driver ref_name]
    }
  }
  set resized 0
  set largest {}
  dict for {name master} $drivers {
    set bigger [next_size $master]
    if {$bigger ne ""} {
      replace_cell $name $bigger
      incr resized
    } else {
      lappend largest "$name ($master)"
    }
  }
  puts "eco: slew round $round, [dict size $drivers] drivers over 0.27 ns, $resized sized up"
  if {[llength $largest]} {
    puts "eco: no larger cell for [join $largest {, }]"
  }
  if {$resized == 0} {
    break
  }
}
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports scan_en]
