# Clock tree

# Build the tree of BUFx12 without padding it for the insertion delay of the clock gates' subtrees,
# which placed chains of delay buffers ahead of the free registers.
export CTS_ARGS = -sink_clustering_enable -no_insertion_delay -buf_list BUFx12_ASAP7_75t_L \
	-distance_between_buffers 60 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Trunks down to the last buffer level stay on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6

# A gate with more than 32 registers is split into clusters of at most 12 within 20 um, and each clone
# drives its cluster without a subtree. A leaf net 60 um wide on M2 and M3 reached 140 ps of slew, and an
# ICGx5 driving 32 registers over 40 um reached 233 ps.
export CLOCK_GATE_FANOUT = 12
export CLOCK_GATE_SPLIT = 32
export CLOCK_GATE_SPAN = 20
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SIOV_SDC = $(SDC_FILE)

# Repair runs in POST_CTS_TCL, once the port budgets have been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 6
