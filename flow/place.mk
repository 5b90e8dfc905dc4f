# Placement

export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export SCAN_CHAINS = 16
export SCAN_ENABLE_TILE = 12

# Place each pending word of the interrupt generator as one cluster (flow/pending_clusters.tcl)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pending_clusters.tcl

# Spare cell groups for metal-only changes (flow/spare_cells.tcl)
export SPARE_PITCH = 16
export SPARE_KEEPOUT = 4
