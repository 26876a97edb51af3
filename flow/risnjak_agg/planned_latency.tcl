# Clock arrivals as the tree is planned, for timing before the tree exists

# The slices' clock pins are reached at about 300 ps and the top's own registers at about 575 ps,
# inside the window of the slices' registers. Ideal clocks at zero would misjudge every path
# between top and slice by the 275 ps between the two.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 575 [get_clocks {clk s_axil_aclk}]
  set slices [get_cells -filter "ref_name == agg_slice" *]
  set_clock_latency 300 [get_pins -of_objects $slices -filter "lib_pin_name == clk"]
}
