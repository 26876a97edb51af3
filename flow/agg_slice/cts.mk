# Clock tree

# Port budgets follow the tree, so the SDC is read again once the tree is
# built and timing is repaired there, not in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl

# The tree builder trades skew for timing unless it is bounded
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
    -max_skew 40 -sink_clustering_enable -repair_clock_nets
export SETUP_SLACK_MARGIN = 0

# Sign-off picks its own reference register for the port budgets, and port
# hold slack there came out up to 8 ps below the global route's estimate.
export HOLD_SLACK_MARGIN = 10
