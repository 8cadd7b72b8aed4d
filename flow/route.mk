# ----------------------------------------------------------------------------
# route.mk  Global and detailed routing, fill and the final stage
# ----------------------------------------------------------------------------

# ============================================================================
# Global routing
# ============================================================================

# Clock nets above the leaf level (the trunk) on M6 and M7 alone; the
# global router gives this range to every clock net that drives no
# register, and leaf nets take the signal range.
export MIN_CLK_ROUTING_LAYER = M6

# Timing after global routing and its repair
export POST_GLOBAL_ROUTE_TCL = $(KIEWA_FLOW_DIR)/global_route_post.tcl

# Slew repaired once more after the timing repair of global routing (1) or
# not (0); see global_route_post.tcl
export GRT_SLEW_REPAIR ?= 1

# ============================================================================
# Detailed routing
# ============================================================================

# Trunks first, then every other net (trunk_route.mk). Its settings are a
# file of their own, so that a change to them starts the flow again at
# detailed routing and not at global routing.
include $(KIEWA_FLOW_DIR)/trunk_route.mk

# The platform gives M8 and M9 no resistance; the final report's drop
# analysis stops without it
export PRE_FINAL_REPORT_TCL  = $(KIEWA_FLOW_DIR)/final_report_pre.tcl

# The SRAM views come with no layout
export GDS_ALLOW_EMPTY       = fakeram.*
