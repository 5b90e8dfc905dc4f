# Routing and final report

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# Repair slew and capacitance against tighter limits at global routing, since detailed routing detours
# raised the slew of some nets by more than 50 ps over the global-route estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Wider spacing on M6 and M7 for the upper trunk nets, from the pin down to the mid buffers' inputs
# (flow/route_pre.tcl). On all trunk nets it overflowed the global router.
export CLOCK_TRUNK_SPACING = 0.064

# Route the trunk nets alone at the end of global routing (flow/global_route_post.tcl), and hold them
# while the others are routed
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_release.tcl
