# agg_slice, layout flow: the functional constraints with scan_en free (ps, fF)

source constraints/agg_slice_func.sdc

# Scan enable
# The layout must repair hold on the shift paths and buffer the scan_en tree,
# and it sees neither while scan_en is held at 0, so the case analysis is
# taken off here. scan_en settles within a 10 ns shift cycle, and sign-off
# times it at that clock in shift mode, so it gets no setup repair at clk.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
