# Clock tree

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40

# Trunks down to the last buffer level stay on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6

export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SIOV_SDC = $(SDC_FILE)

# Repair runs in POST_CTS_TCL, once the port budgets have been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 6
