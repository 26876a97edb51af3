# Clock arrivals as the tree is planned, for timing before the tree exists

# The tree puts the top's registers inside the window of the slices' registers, at about 575 ps. A latency
# on a slice's clock pin counts to the registers behind it, since the timing view carries their insertion
# delay as its clock tree path, so the one latency on the clocks covers the slices as well.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 575 [get_clocks {clk s_axil_aclk}]
}
