# Clock tree

# clk is distributed by flow/clock_tree.tcl: a trunk from the pin to the core centre, an H-tree to
# sixteen end points, taps and mid buffers, and one leaf level of clock gate clones and leaf buffers,
# each driving at most CLOCK_LEAF_FANOUT registers within CLOCK_LEAF_SPAN um.
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export CLOCK_LEAF_BUFFER = BUFx6f_ASAP7_75t_SL
# A register file has two clock pins of 25 fF, and a BUFx12f gave them 57 ps of slew at SS.
export CLOCK_SRAM_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_MID_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TREE_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_HALF_NODES = 1
export CLOCK_LEAF_FANOUT = 12
export CLOCK_LEAF_SPAN = 20
export CLOCK_MID_FANOUT = 16
export CLOCK_MID_SPAN = 40
# Ten mid buffers on one tap read up to 66 ps of slew at SS after extraction, against 50 allowed.
export CLOCK_TAP_FANOUT = 5

# The tree builder makes only the reg_clk tree, down to that clock's leaf drivers
export CTS_ARGS = -sink_clustering_enable -no_insertion_delay -buf_list BUFx12_ASAP7_75t_SL \
	-distance_between_buffers 60 -sink_clustering_size 12 -sink_clustering_max_diameter 40

# Trunks down to the last buffer level stay on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6

export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SIOV_SDC = $(SDC_FILE)

# Repair runs in POST_CTS_TCL, once the port budgets have been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 6
