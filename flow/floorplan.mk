# Floorplan

export START_UTILIZATION = 0.52
export CORE_ASPECT = 1.25

# Taps and endcaps fill about 0.4% of this floorplan's core.
export TAP_SHARE = 0.004
export DIE_MARGIN = 1.08
export MACRO_CHANNEL = 10

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
