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

# The detailed router takes no layer range for a net and leaves the guides
# where it likes, so the trunk nets are routed first in a pass of their
# own, reported, and held as special nets while every other net is routed.
# Exceptions left by the trunk pass do not stop the stage: run 09's trunk
# pass left 444 (M5 jogs at the grid's via stacks, M3 pin access beyond
# 2 um), and the routed block is judged by make trunk-report.
# The join writes the 5_2_route.odb that the stock stage would, with the
# tree builder's non-default rule taken off, since the second pass routes
# the trunks' neighbours at the LEF's spacing.
export TRUNK_CLOCKS ?= clk_core hclk

# Window in um round each trunk pin outside which the trunk pass closes M2
# to M5; empty for none. On run 09's global route the router did not
# converge with windows of 0.3 or 1.7 um, so the default is none.
export TRUNK_PIN_WINDOW ?=

trunk_route_run = ($(TIME_CMD) $(OPENROAD_CMD) -no_splash $(KIEWA_FLOW_DIR)/trunk_route_$(1).tcl \
  -metrics $(LOG_DIR)/$(2).json) 2>&1 | tee $(abspath $(LOG_DIR)/$(2).log)

.PHONY: do-5_2_route_trunk
do-5_2_route_trunk:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	rm -f $(RESULTS_DIR)/5_2_route_trunk.* $(RESULTS_DIR)/5_2_route_rest.def $(RESULTS_DIR)/5_2_route.odb
	$(call trunk_route_run,pass1,5_2_route_trunk)
	status=0; CHECK_DB=$(RESULTS_DIR)/5_2_route_trunk.odb TRUNK_REPORT=$(REPORTS_DIR)/5_2_route_trunk.rpt \
	  $(OPENROAD_EXE) -threads 1 -no_init -no_splash -exit $(KIEWA_ROOT)/scripts/trunk_report.tcl \
	  > $(abspath $(LOG_DIR)/5_2_route_trunk_report.log) 2>&1 || status=$$?; \
	tail -n 3 $(abspath $(LOG_DIR)/5_2_route_trunk_report.log); \
	if [ $$status -gt 1 ]; then echo "trunk report could not run on the trunk pass (status $$status)"; exit $$status; fi; \
	if [ $$status -eq 1 ]; then echo "trunk pass left exceptions; the routing goes on and make trunk-report judges the routed block"; fi
	$(call trunk_route_run,pass2,5_2_route_rest)
	$(call trunk_route_run,join,5_2_route)

# The platform gives M8 and M9 no resistance; the final report's drop
# analysis stops without it
export PRE_FINAL_REPORT_TCL  = $(KIEWA_FLOW_DIR)/final_report_pre.tcl

# The SRAM views come with no layout
export GDS_ALLOW_EMPTY       = fakeram.*
