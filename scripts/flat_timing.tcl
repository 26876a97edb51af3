# Flat clock arrivals and slack of the top with its eight slices in one mode, failing on negative setup or hold
# slack, on the insertion and skew limits, on a missing input and on a figure it cannot compute

proc fail {message} {
  puts "FLAT ERROR $message"
  exit 1
}

# Inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_CELL_LIBS FLAT_SRAM_LIBS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST
              FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC FLAT_MAX_INSERTION_PS FLAT_MAX_SKEW_PS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set max_insertion $::env(FLAT_MAX_INSERTION_PS)
set max_skew $::env(FLAT_MAX_SKEW_PS)
foreach limit [list $max_insertion $max_skew] {
  if {![string is double -strict $limit]} {
    fail "limit '$limit' is not a number"
  }
}
set inputs [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_SRAM_LIBS)]
lappend inputs $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC)
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]

# Libraries and netlists
foreach lib $::env(FLAT_CELL_LIBS) {
  read_liberty $lib
}
set sram_masters {}
foreach lib $::env(FLAT_SRAM_LIBS) {
  set before [get_lib_cells */*]
  read_liberty $lib
  foreach cell [get_lib_cells */*] {
    if {$cell ni $before} {
      lappend sram_masters [get_name $cell]
    }
  }
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design risnjak_agg

set slices [get_cells -filter "ref_name == agg_slice" *]
if {[llength $slices] != 8} {
  fail "found [llength $slices] instances of agg_slice, not 8"
}

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
report_parasitic_annotation

# Constraints
# The port budgets pick their reference register by the clock arrivals when
# the SDC is read, so the tree counts as built and the parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The macros have a typical view only. The slice's own constraints derate
# them by 10%, and the top's never see them, so the derate is repeated here.
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Times in ps whatever the libraries' unit
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

set slice_names [lmap slice $slices { get_full_name $slice }]

proc in_slice {name} {
  foreach slice $::slice_names {
    if {[string first "$slice/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# Midway between early and late arrival of the clock edge that triggers the
# pin, as the sign-off timing counts it, in ps from that edge at the source
proc clock_arrival {pin clock edge} {
  set head "($clock [expr {$edge eq "rise" ? "^" : "v"}]) "
  # The router's report_arrival refuses a slice's clock pin whose net also reaches another slice's (two
  # slices on one leaf of the tree), so such a pin's rising arrival comes from its early and late
  # properties, which equal report_arrival's figures where both can be read.
  if {[get_property $pin is_hierarchical] && $edge eq "rise"
      && [catch { with_output_to_variable text { report_arrival -digits 3 $pin } }]} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0 * $::to_ps - [clock_edge_ps $clock $edge]}]
    }
    return ""
  }
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[string first $head $line] != 0} {
      continue
    }
    foreach {transition times} [string range $line [string length $head] end] {
      lassign [split $times :] early late
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2.0 * $::to_ps - [clock_edge_ps $clock $edge]}]
      }
    }
  }
  return ""
}

proc clock_edge_ps {clock edge} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set time [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
  return [expr {[sta::time_sta_ui $time] * $::to_ps}]
}

proc figures {arrivals} {
  set times [dict values $arrivals]
  set count [llength $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list $count $low $mean $high]
}

proc print_group {clock group arrivals} {
  if {![dict size $arrivals]} {
    return
  }
  lassign [figures $arrivals] count low mean high
  puts [format "FLAT mode=%s corner=%s clock=%s group=%s pins=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f" \
      $::mode $::corner $clock $group $count $low $mean $high]
}

proc print_extremes {arrivals} {
  set ranked [lsort -real -index 1 [lmap {name time} $arrivals { list $name $time }]]
  puts "ten latest:"
  foreach pair [lreverse [lrange $ranked end-9 end]] {
    puts [format "  %8.1f  %s" [lindex $pair 1] [lindex $pair 0]]
  }
  puts "ten earliest:"
  foreach pair [lrange $ranked 0 9] {
    puts [format "  %8.1f  %s" [lindex $pair 1] [lindex $pair 0]]
  }
}

# Clock arrivals at every edge-triggered sink, macros and slice registers
# included. Clock gates drive clocks and are no sinks.
set clock_figures {}
foreach clock {clk s_axil_aclk} {
  puts "\nClock arrivals of $clock at the $corner corner (ps from the $clock pin)"
  set arrivals {}
  set groups {top_registers {} slice_registers {} macros {}}
  set missing 0
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {1 in [lmap output $outputs { sta::is_clock $output }]} {
        continue
      }
      set name [get_full_name $pin]
      set time [clock_arrival $pin $clock $edge]
      if {$time eq ""} {
        puts "no arrival of $clock at $name"
        incr missing
        continue
      }
      dict set arrivals $name $time
      if {[get_property $cell ref_name] in $sram_masters} {
        dict set groups macros $name $time
      } elseif {[in_slice $name]} {
        dict set groups slice_registers $name $time
      } else {
        dict set groups top_registers $name $time
      }
    }
  }
  if {$missing} {
    fail "$missing clock pins of $clock have no arrival"
  }
  if {![dict size $arrivals]} {
    fail "no register or macro clock pin of $clock found"
  }

  dict for {group members} $groups {
    print_group $clock $group $members
  }
  if {$clock eq "clk"} {
    dict for {group members} $groups {
      if {![dict size $members]} {
        fail "no clk pin among the $group"
      }
    }
    set slice_pins {}
    foreach slice $slices {
      set pin [get_pins -of_objects $slice -filter "lib_pin_name == clk"]
      set time [clock_arrival $pin $clock rise]
      if {$time eq ""} {
        fail "no arrival of $clock at [get_full_name $pin]"
      }
      dict set slice_pins [get_full_name $pin] $time
    }
    print_group $clock slice_clock_pins $slice_pins

    puts "by slice: pin, then min, mean and max of its registers and macros"
    foreach slice $slice_names {
      set inside [dict filter $arrivals script {name time} { expr {[string first "$slice/" $name] == 0} }]
      lassign [figures $inside] count low mean high
      puts [format "  %-24s %6.1f  %6.1f %6.1f %6.1f  (%d pins)" $slice [dict get $slice_pins $slice/clk] \
          $low $mean $high $count]
    }
  }

  lassign [figures $arrivals] count low mean high
  set insertion $high
  set skew [expr {$high - $low}]
  dict set clock_figures $clock [list $insertion $skew]
  puts [format "FLAT mode=%s corner=%s clock=%s pins=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f" \
      $mode $corner $clock $count $low $mean $high]
  puts [format "FLAT mode=%s corner=%s clock=%s insertion_ps=%.1f" $mode $corner $clock $insertion]
  puts [format "FLAT mode=%s corner=%s clock=%s skew_ps=%.1f" $mode $corner $clock $skew]
  print_extremes $arrivals
}

# Slack of the flat design
foreach {side delay} {Setup max Hold min} {
  puts "\n$side, ten worst endpoints"
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1
  report_tns -$delay -digits 1
}

# Paths between the top and the slices
set boundary {}
set slice_inputs [get_pins -of_objects $slices -filter "direction == input && lib_pin_name != clk"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
foreach {label pins} [list into_slices $slice_inputs out_of_slices $slice_outputs] {
  foreach {side delay} {setup max hold min} {
    puts "\n$side, ten worst endpoints of paths $label"
    report_checks -path_delay $delay -through $pins -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -format end
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "no $side path $label"
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
    lappend boundary [format "%s_%s_ps=%.1f" $label $side [expr {[sta::time_sta_ui $worst] * $to_ps}]]
  }
}
puts "FLAT mode=$mode corner=$corner [join $boundary]"

set setup [expr {[worst_slack -max] * $to_ps}]
set hold [expr {[worst_slack -min] * $to_ps}]
foreach {side slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e6} {
    fail "no $side slack: no constrained path"
  }
  puts [format "FLAT mode=%s corner=%s %s_ps=%.1f" $mode $corner $side $slack]
}

# Verdict: setup and hold slack, and insertion and skew of the core clock
lassign [dict get $clock_figures clk] insertion skew
set result PASS
foreach {side slack} [list setup $setup hold $hold] {
  if {$slack < 0} {
    puts [format "FLAT mode=%s corner=%s negative %s slack %.1f ps" $mode $corner $side $slack]
    set result FAIL
  }
}
if {$insertion > $max_insertion} {
  puts [format "FLAT mode=%s corner=%s insertion %.1f ps over the limit of %s ps" $mode $corner $insertion $max_insertion]
  set result FAIL
}
if {$skew > $max_skew} {
  puts [format "FLAT mode=%s corner=%s skew %.1f ps over the limit of %s ps" $mode $corner $skew $max_skew]
  set result FAIL
}
puts [format "FLAT mode=%s corner=%s insertion_ps=%.1f skew_ps=%.1f setup_ps=%.1f hold_ps=%.1f result=%s" \
    $mode $corner $insertion $skew $setup $hold $result]
if {$result ne "PASS"} {
  exit 1
}
