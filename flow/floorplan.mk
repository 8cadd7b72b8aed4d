# ----------------------------------------------------------------------------
# floorplan.mk  Floorplan, macro, tapcell and power grid settings
# ----------------------------------------------------------------------------

# Core from 53% of the synthesized cells plus the SRAMs
export CORE_UTILIZATION     = 53
export CORE_ASPECT_RATIO    = 1.10
export CORE_MARGIN          = 1.0

# Scan flops and ports
export POST_FLOORPLAN_TCL   = $(KIEWA_FLOW_DIR)/floorplan_post.tcl

# SRAMs
export MACRO_PLACEMENT_TCL  = $(KIEWA_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(KIEWA_FLOW_DIR)/macro_check.tcl
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0

# Taps and power grid
export TAPCELL_TCL          = $(KIEWA_FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(KIEWA_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(KIEWA_FLOW_DIR)/pdn_post.tcl
