# Slice clock pins within SLICE_PIN_SPREAD of each other

# The tree builder balances each slice pin with the slice's insertion delay and leaves the eight pins some
# 25 ps apart. A delay buffer in front of each early pin brings it up to the latest, one round at a time.
set scene [lindex [lmap item [sta::scenes] { $item name }] 0]
set spread $::env(SLICE_PIN_SPREAD)

proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set pins [get_pins -of_objects [get_cells -filter "ref_name == agg_slice" *] -filter "lib_pin_name == clk"]
set added 0
for {set round 0} {$round < 4} {incr round} {
  set times [lmap pin $pins { rise_arrival $pin $scene }]
  set latest [tcl::mathfunc::max {*}$times]
  set early [lmap pin $pins time $times { expr {$time < $latest - $spread ? $pin : [continue]} }]
  if {![llength $early]} {
    break
  }
  foreach pin $early {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -buffer_name slice_clock_delay -net_name slice_clock_delay
    incr added
  }
  estimate_parasitics -placement
}
set times [lmap pin $pins { rise_arrival $pin $scene }]
puts [format "slice clock pins: %d delay buffers, pins from %.1f to %.1f" $added \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
