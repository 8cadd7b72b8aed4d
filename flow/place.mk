# ----------------------------------------------------------------------------
# place.mk  Global and detailed placement settings
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.55

# Timing-driven only. Routability iterations took most of the placement time
# on a trial netlist with these SRAMs; congestion is read from a global route
# of the placed design instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Scan chains and constraint checks after global placement
export POST_GLOBAL_PLACE_TCL = $(KIEWA_FLOW_DIR)/global_place_post.tcl

# Partial blockages off before legalization, supply check and timing after
export PRE_DETAIL_PLACE_TCL  = $(KIEWA_FLOW_DIR)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(KIEWA_FLOW_DIR)/detail_place_post.tcl
