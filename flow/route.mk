# Routing and final report

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
