# Clock arrivals of the built tree at the slow corner: the slice clock pins, and the top's own registers by clock

set scene [lindex [lmap item [sta::scenes] { $item name }] 0]

proc pin_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

set slices [get_cells -filter "ref_name == agg_slice" *]
set times [lmap pin [get_pins -of_objects $slices -filter "lib_pin_name == clk"] { pin_arrival $pin $scene }]
puts [format "clock tree: slice clock pins from %.1f to %.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
foreach clock {clk s_axil_aclk} {
  puts [format "clock tree: %s registers at %.1f on average" $clock [mean_clock_arrival $clock $scene]]
}
