# s_axil_aclk balanced to clk

# Its tree drives only the front's few hundred registers and comes out far shorter than clk's, so buffers
# are added at its pin, one at a time, until its mean register arrival is within 10 ps of clk's or past it.
# The two clocks are timed as synchronous, and every lite-core transfer would otherwise carry the
# difference as skew.
set scene [lindex [lmap item [sta::scenes] { $item name }] 0]
set pin [get_ports s_axil_aclk]
set pin_box [[[ord::get_db_block] findBTerm s_axil_aclk] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {[$pin_box xMax] / double($dbu) + 2.0}]
set y [expr {[$pin_box yMin] / double($dbu)}]

set lag [expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival s_axil_aclk $scene]}]
set added 0
while {$lag > 10 && $added < 80} {
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -location [list $x $y] \
    -buffer_name lite_clock_delay -net_name lite_clock_delay
  incr added
  set lag [expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival s_axil_aclk $scene]}]
}
puts [format "lite clock: %d delay buffers, s_axil_aclk %.1f ps behind clk" $added $lag]
