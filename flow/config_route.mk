# clock tree
# Leaves stay within the cells' fanout limit of 8. The builder makes only the
# trees below the core_clk taps and the clock gates (flow/clock_trunk.tcl).
# Buffers 100 um apart gave the gated trees of the spread tag flops nine
# levels, 200 um six. The tree's own timing repair is replaced by the hook,
# which reads the constraints again with propagated clocks and repairs once
# the macro clock taps are in.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-sink_clustering_max_diameter 60 -distance_between_buffers 200 \
	-buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export OC_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
