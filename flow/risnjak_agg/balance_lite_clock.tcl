# s_axil_aclk balanced to clk

# Its tree drives only the front's registers and comes out far shorter than clk's, so buffers are added
# at its pin. A chain of buffers speeds up more from the slow to the fast corner than clk's tree with its
# long wires, so the chain grows until the lag at the two corners is about equal and opposite.
set scenes [lmap item [sta::scenes] { $item name }]
set pin [get_ports s_axil_aclk]
set pin_box [[[ord::get_db_block] findBTerm s_axil_aclk] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {[$pin_box xMax] / double($dbu) + 2.0}]
set y [expr {[$pin_box yMin] / double($dbu)}]

proc lite_lag {scenes} {
  lmap scene $scenes { expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival s_axil_aclk $scene]} }
}
proc worst_lag {lag} {
  tcl::mathfunc::max {*}[lmap time $lag { expr {abs($time)} }]
}
set lag [lite_lag $scenes]
set step {}
set added 0
while {[tcl::mathop::+ {*}$lag] > 0 && $added < 80} {
  # Stop where the next buffer, judged by the last one, would leave a worse lag at either corner.
  if {[llength $step] && [worst_lag [lmap time $lag delta $step { expr {$time - $delta} }]] >= [worst_lag $lag]} {
    break
  }
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -location [list $x $y] \
    -buffer_name lite_clock_delay -net_name lite_clock_delay
  incr added
  set before $lag
  set lag [lite_lag $scenes]
  set step [lmap old $before new $lag { expr {$old - $new} }]
}
foreach scene $scenes time $lag {
  puts [format "lite clock: %d delay buffers, s_axil_aclk %.1f ps behind clk at %s" $added $time $scene]
}
