# ----------------------------------------------------------------------------
# trunk_route.mk  Detailed routing: clock trunks first, then every other net
# ----------------------------------------------------------------------------

# The detailed router takes no layer range for a net and leaves the guides
# where it likes, so the trunk nets are routed first in a pass of their
# own, reported, and held as special nets while every other net is routed.
# Exceptions left by the trunk pass do not stop the stage; the routed block
# is judged by make trunk-report. Without obstructions, run 09's trunk pass
# left 444 (M5 jogs and M4 steps where an M6 trunk moves one track aside at
# the grid's via stacks, M3 pin access beyond 2 um), and runs 10 to 17 the
# same. The join writes the 5_2_route.odb that the stock stage would, with
# the tree builder's non-default rule taken off, since the second pass
# routes the trunks' neighbours at the LEF's spacing.
export TRUNK_CLOCKS ?= clk_core hclk

# Window in um round each trunk pin outside which the trunk pass closes the
# layers of TRUNK_CLOSED_LAYERS; empty for none. M5 alone is closed: every
# path from an M6 trunk down to a pin passes M5, so the wiring below M6
# stays near a pin, the steps at the via stacks are left to M7, and M2 to
# M4 stay open for pin access (trunk_route_pass1.tcl). All trunks share one
# set of windows, and a trunk may still step on M5 inside the window of
# another trunk's pin. With windows of 1.7 um the trunk pass of run 19 ended
# with no router violation and 335 exceptions, most of them such steps, so
# the windows are made small: 0.3 um, rounded out to the 0.27 um grid, so
# that a window reaches at most 0.57 um beyond its pin.
export TRUNK_PIN_WINDOW ?= 0.3
export TRUNK_CLOSED_LAYERS ?= M5

# Reroute passes after the trunk pass for the trunks with wiring below M6
# beyond 2 um of their own pins, each in a session of its own and each
# ending the loop when none is left (trunk_route_reroute.tcl). Their guides
# are lifted to M6 and M7, and the layers named are closed over the whole
# die but round their own pins and the other trunks' wiring. In run 19 the
# trunk pass with windows of 0.3 um left 124 such shapes on 29 nets;
# reroute passes in the trunk pass's session left 11 exceptions whatever
# their obstructions, since the router keeps the obstructions of its first
# call; one pass in a session of its own left 26 on 4 other trunks that it
# had ripped up, and a second such pass none. In run 20, with M2 to M4
# closed only round the guides of the trunks named, three passes left 2
# trunks that the router had ripped up and routed again on M2 and M4
# elsewhere (29, 2, 1 and 2 trunks); a fourth pass with every layer closed
# over the die left none (trial 20a). From the second pass on, M2 to M5 are
# also closed within 0.5 um of each stray shape on a 9 nm grid, since in run
# 23 one trunk kept an M3 wire on a track beside another trunk's wiring that
# the die-wide openings leave open. The bound is 4 passes, each about 10 to
# 18 minutes, run only while a stray trunk is left.
export TRUNK_REROUTE_PASSES ?= 4
export TRUNK_REROUTE_LAYERS ?= M2 M3 M4 M5

trunk_route_run = ($(TIME_CMD) $(OPENROAD_CMD) -no_splash $(KIEWA_FLOW_DIR)/trunk_route_$(1).tcl \
  -metrics $(LOG_DIR)/$(2).json) 2>&1 | tee $(abspath $(LOG_DIR)/$(2).log)

.PHONY: do-5_2_route_trunk
do-5_2_route_trunk:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	rm -f $(RESULTS_DIR)/5_2_route_trunk.* $(RESULTS_DIR)/5_2_route_rest.def $(RESULTS_DIR)/5_2_route.odb
	$(call trunk_route_run,pass1,5_2_route_trunk)
	rm -f $(RESULTS_DIR)/5_2_route_trunk.strays
	for pass in $$(seq 1 $(TRUNK_REROUTE_PASSES)); do \
	  export TRUNK_REROUTE_PASS=$$pass; \
	  $(call trunk_route_run,reroute,5_2_route_trunk_reroute$$pass) || exit 1; \
	  test -s $(RESULTS_DIR)/5_2_route_trunk.strays || { echo "reroute pass $$pass wrote no count"; exit 1; }; \
	  if [ "$$(cat $(RESULTS_DIR)/5_2_route_trunk.strays)" = 0 ]; then break; fi; \
	done
	status=0; CHECK_DB=$(RESULTS_DIR)/5_2_route_trunk.odb TRUNK_REPORT=$(REPORTS_DIR)/5_2_route_trunk.rpt \
	  $(OPENROAD_EXE) -threads 1 -no_init -no_splash -exit $(KIEWA_ROOT)/scripts/trunk_report.tcl \
	  > $(abspath $(LOG_DIR)/5_2_route_trunk_report.log) 2>&1 || status=$$?; \
	tail -n 3 $(abspath $(LOG_DIR)/5_2_route_trunk_report.log); \
	if [ $$status -gt 1 ]; then echo "trunk report could not run on the trunk pass (status $$status)"; exit $$status; fi; \
	if [ $$status -eq 1 ]; then echo "trunk pass left exceptions; the routing goes on and make trunk-report judges the routed block"; fi
	$(call trunk_route_run,pass2,5_2_route_rest)
	$(call trunk_route_run,join,5_2_route)
