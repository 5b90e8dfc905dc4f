# Routing and final report

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
