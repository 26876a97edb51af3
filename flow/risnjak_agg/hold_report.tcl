# Hold misses of the built tree before repair, by the kind of pin that ends them

set margin $::env(HOLD_SLACK_MARGIN)
set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]

set kinds [dict create]
set worst [dict create]
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[get_property $end is_port]} {
    set kind "output port"
  } elseif {[get_property [get_cells -of_objects $end] ref_name] eq "agg_slice"} {
    set kind "slice input"
  } elseif {[get_property $end lib_pin_name] in {SI SE}} {
    set kind "scan input"
    if {![get_property $start is_port]} {
      set capture_clock [get_pins -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
      if {[get_full_name [get_nets -of_objects $start]] eq [get_full_name [get_nets -of_objects $capture_clock]]} {
        append kind " on one leaf"
      }
    }
  } else {
    set kind "register data"
  }
  if {[get_property $start is_port]} {
    append kind " from a port"
  } elseif {[get_property [get_cells -of_objects $start] ref_name] eq "agg_slice"} {
    append kind " from a slice"
  }
  set launch [get_property [get_property $path startpoint_clock] name]
  set capture [get_property [get_property $path endpoint_clock] name]
  if {$launch ne $capture} {
    append kind " ($launch to $capture)"
  }
  dict incr kinds $kind
  if {![dict exists $worst $kind]} {
    dict set worst $kind $end
  }
}

puts "hold before repair: [llength $paths] ends under $margin ps"
foreach kind [lsort [dict keys $kinds]] {
  puts [format "hold before repair: %5d %s" [dict get $kinds $kind] $kind]
}
foreach kind [lsort [dict keys $worst]] {
  report_checks -path_delay min -to [dict get $worst $kind] -format full_clock_expanded -digits 1
}
