# Global route stage of the top, replayed in memory from the clock tree database, with the table by layer

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(GRT_ODB)
read_sdc $::env(GRT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(GRT_OUT)

# Layers as the floorplan stage set them
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

pin_access
global_route -congestion_report_file $out/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The stage's repairs, as the flow runs them. The flow's incremental routes print no table by layer, so
# these add -verbose, which changes nothing else.
if {$::env(GRT_REPAIRS)} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set_dont_use $::env(DONT_USE_CELLS)

  repair_design -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -verbose -congestion_report_file $out/congestion_post_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -verbose -congestion_report_file $out/congestion_post_repair_timing.rpt
}

write_global_route_segments $out/segments.txt
write_guides $out/route.guide
report_wire_length -global_route -summary

# Kind of each net: clock, port, slice (with the slice pins it meets) or spine (with the module that drives
# it). Repair buffers are looked through, so a buffered bus keeps the kind of its ends.
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc module_of {inst} {
  return [lindex [split [$inst getName] .] 0]
}

proc origin {net} {
  if {[info exists ::origin_of($net)]} {
    return $::origin_of($net)
  }
  set ::origin_of($net) {spine unknown}
  set found {spine unknown}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found {port {}}
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "agg_slice"} {
      set found [list slice [lindex [split [[$iterm getMTerm] getName] {[}] 0]]
    } elseif {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set found [origin [$input getNet]]
        }
      }
    } else {
      set found [list spine [module_of $inst]]
    }
  }
  set ::origin_of($net) $found
  return $found
}

proc ends {net} {
  if {[info exists ::ends_of($net)]} {
    return $::ends_of($net)
  }
  set ::ends_of($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "agg_slice"} {
      lappend found slice:[lindex [split [[$iterm getMTerm] getName] {[}] 0]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[ends [$output getNet]]
        }
      }
    }
  }
  set ::ends_of($net) [lsort -unique $found]
  return $::ends_of($net)
}

set kinds [open $out/nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [origin $net] kind detail
  set far [ends $net]
  set slice_pins [lmap end $far {expr {[string match slice:* $end] ? [string range $end 6 end] : [continue]}}]
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
    set kind clock
    set detail {}
  } elseif {$kind eq "port" || "port" in $far} {
    set kind port
    set detail {}
  } elseif {$kind eq "slice" || [llength $slice_pins]} {
    set detail [join [lsort -unique [concat [expr {$kind eq "slice" ? $detail : {}}] $slice_pins]] ,]
    set kind slice
  }
  puts $kinds "[$net getName] $kind $detail"
}
close $kinds
