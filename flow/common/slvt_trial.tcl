# In-place SLVT swap trial of a routed level at a trial clock period, metal unchanged: SS for setup and FF for
# hold, both corners on the level's extracted parasitics. The SLVT twin of a cell has the same footprint and
# pins, so a swap changes no wire.
#
# TRIAL_PHASE = swap: in rounds, every RVT or LVT cell on a path that misses setup takes its SLVT twin; after
#   each round a swap is undone when a pin of its cell has less than TRIAL_HOLD_PS of hold slack. Writes the
#   swaps that stand to TRIAL_SWAPS.
# TRIAL_PHASE = check: applies the swaps of TRIAL_SWAPS (with another SDC, the shift mode's), undoes those whose
#   cell has a pin below TRIAL_HOLD_PS of hold slack, and writes the swaps that stand to TRIAL_SWAPS_OUT.
# Both print setup and hold figures, the swaps made, undone and standing, and their share of the level's cells.

set ::clock_tree_built 1
define_corners ss ff
foreach lib $::env(TRIAL_SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(TRIAL_FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(TRIAL_ODB)
# The SLVT masters, which the released databases do not hold
foreach lef $::env(TRIAL_SLVT_LEFS) {
  read_lef $lef
}
source $::env(TRIAL_RC)
read_spef -corner ss $::env(TRIAL_SPEF)
read_spef -corner ff $::env(TRIAL_SPEF)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
set hold_ps $::env(TRIAL_HOLD_PS)

proc escaped {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc twin {master} {
  if {![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} slvt]} {
    return ""
  }
  if {![llength [get_lib_cells -quiet */$slvt]]} {
    return ""
  }
  return $slvt
}

proc figures {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  set missing [llength [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0]]
  puts [format "TRIAL %s setup_wns_ps %.1f setup_tns_ps %.1f setup_missing %d hold_worst_ps %.1f" \
          $label $setup $tns $missing $hold]
}

proc worst_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Standard cells of the level, and the SLVT ones before any swap
set cells 0
set slvt_before 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt_before
    }
  }
}
puts "TRIAL cells $cells slvt_before $slvt_before"

# swapped: instance name -> original master
set swapped [dict create]
set undone 0
if {$::env(TRIAL_PHASE) eq "swap"} {
  figures start
  for {set round 1} {$round <= $::env(TRIAL_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 0]
    if {![llength $paths]} {
      break
    }
    set new {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set inst [get_cells -of_objects [get_property $point pin]]
        if {$inst eq ""} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $swapped $name] || [lsearch -exact $new $name] >= 0} {
          continue
        }
        set master [get_property $inst ref_name]
        set slvt [twin $master]
        if {$slvt eq ""} {
          continue
        }
        replace_cell $inst $slvt
        if {[get_property $inst ref_name] ne $slvt} {
          error "slvt trial: $name is still [get_property $inst ref_name] after its swap to $slvt"
        }
        dict set swapped $name $master
        lappend new $name
      }
    }
    # Undo the swaps of this round that leave a pin of their cell short of hold slack
    set back 0
    foreach name $new {
      set inst [get_cells [escaped $name]]
      if {[worst_hold $inst] < $hold_ps} {
        replace_cell $inst [dict get $swapped $name]
        dict unset swapped $name
        incr back
      }
    }
    incr undone $back
    puts "TRIAL round $round swapped [llength $new] undone $back standing [dict size $swapped]"
    figures "round$round"
    if {[llength $new] == $back} {
      break
    }
  }
} else {
  set handle [open $::env(TRIAL_SWAPS)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      lassign $line name master
      set inst [get_cells [escaped $name]]
      if {$inst eq ""} {
        error "slvt trial: no cell $name"
      }
      dict set swapped $name [get_property $inst ref_name]
      replace_cell $inst $master
    }
  }
  close $handle
  figures applied
  foreach name [dict keys $swapped] {
    set inst [get_cells [escaped $name]]
    if {[worst_hold $inst] < $hold_ps} {
      replace_cell $inst [dict get $swapped $name]
      dict unset swapped $name
      incr undone
    }
  }
  figures checked
}

set out [expr {$::env(TRIAL_PHASE) eq "swap" ? $::env(TRIAL_SWAPS) : $::env(TRIAL_SWAPS_OUT)}]
set handle [open $out w]
foreach name [dict keys $swapped] {
  puts $handle [list $name [get_property [get_cells [escaped $name]] ref_name]]
}
close $handle
set standing [dict size $swapped]
puts [format "TRIAL swaps standing %d undone %d slvt_share_pct %.2f" $standing $undone \
        [expr {100.0 * ($standing + $slvt_before) / $cells}]]
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
