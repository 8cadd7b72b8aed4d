# ----------------------------------------------------------------------------
# eco.mk  Timing ECO on the routed database
# ----------------------------------------------------------------------------

ECO_BASE_VARIANT   ?= base
ECO_VARIANT        ?= eco
ECO_RESULTS        := $(FLOW_BUILD)/results/asap7/kiewa_mqd/$(ECO_VARIANT)
ECO_TIME_LIMIT     ?= 4h
ECO_ROUTE_ATTEMPTS ?= 4

# Margins of the ECO's repairs: slew in percent, setup and hold in ps
ECO_SLEW_MARGIN    ?= 5

# Drivers of slew misses swapped to a faster threshold voltage of the same
# cell, which keeps their wires (1), or not (0)
ECO_SLEW_VT        ?= 1

# Drivers of slew misses still over the limit after the threshold-voltage
# swap resized up from the extracted slews (1) or not (0). On: run 12's
# swap left one BUFx3 at 163.3 ps, and on run 13 the resizing left no pin
# over the limit.
ECO_SLEW_RESIZE    ?= 1

# Output ports still over the slew limit less the margin get a buffer
# halfway along the wire from their driver (1), or not (0). On: run 23 left
# scan_out[6] at 259 ps at SS, driven by a BUFx16f 193 um up the west edge.
ECO_SLEW_PORTS     ?= 1
ECO_SLEW_PORT_CELL ?= BUFx16f_ASAP7_75t_L

# repair_design on placement estimates (1) or not (0). Off: its 2 buffers on
# run 10's slew nets left 19 router violations on those nets.
ECO_REPAIR_DESIGN  ?= 0
# Setup margin 0: the setup repair acts only on endpoints that fail on the
# parasitics given. On run 13's database (setup +0.6 ps at SS) a margin of
# 2 ps had it swap two OA21x2 cells to SLVT beside spare groups 29 and 35,
# which left their 8 nets without wires, and the router held 37
# violations there whether it rerouted those nets alone or every signal
# net (run 14).
ECO_SETUP_MARGIN   ?= 0
ECO_HOLD_MARGIN    ?= 3

# Sign-off's parasitics of the routed database, one file a corner, for
# example build/signoff/full/parasitics/SS.spef and FF.spef. Left empty,
# the stage has the sign-off command extract the database repaired
# (ECO_RC = signoff, its parasitics check alone) or extracts its own
# without via resistance (ECO_RC = own).
ECO_SPEF_SLOW      ?=
ECO_SPEF_FAST      ?=
ECO_RC             ?= signoff
ECO_RC_OUT         := $(BUILD)/signoff/eco_rc

ECO_SDC            := $(FLOW_ROOT)/constraints/kiewa_mqd_func.sdc
ECO_BEFORE_KEY     := $(FLOW_KEYS)/$(if $(filter base,$(ECO_BASE_VARIANT)),finish,$(ECO_BASE_VARIANT)).key
ECO_INPUTS         := $(call flow_files,flow/eco.mk flow/eco.tcl flow/supply_check.tcl $(FLOW_CONSTRAINTS))
ECO_SPEF           := $(strip $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST))
ifeq ($(ECO_SPEF),)
ifeq ($(ECO_RC),signoff)
ECO_SPEF_SLOW      := $(ECO_RC_OUT)/parasitics/SS.spef
ECO_SPEF_FAST      := $(ECO_RC_OUT)/parasitics/FF.spef
ECO_SPEF           := $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
ECO_RC_RUN         := 1
else ifneq ($(ECO_RC),own)
$(error ECO_RC must be signoff or own, not $(ECO_RC))
endif
endif
ECO_OUTPUTS        := $(addprefix $(ECO_RESULTS)/6_final.,odb gds v spef sdc)

ECO_SETTINGS := FLOW_VARIANT=$(ECO_VARIANT) ECO_BASE_VARIANT=$(ECO_BASE_VARIANT) ECO_SDC=$(ECO_SDC) \
                ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
                ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
                ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
                ECO_SLEW_VT=$(ECO_SLEW_VT) ECO_SLEW_RESIZE=$(ECO_SLEW_RESIZE) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) \
                ECO_SLEW_PORTS=$(ECO_SLEW_PORTS) ECO_SLEW_PORT_CELL=$(ECO_SLEW_PORT_CELL)
ECO_ORFS     := timeout --kill-after=60 $(ECO_TIME_LIMIT) $(FLOW_ORFS) $(ECO_SETTINGS)

# ============================================================================
# Stage
# ============================================================================

# Keyed as the flow's stages are, on the key of the variant repaired (the
# final stage's for base), the stage's own files and the content of the
# parasitics given, with one key for each variant. The old results go first, so that a failed run leaves no
# database that could pass for a good one.
.PHONY: eco

eco: finish
	@set -e; cd $(FLOW_ROOT); \
	if [ "$(ECO_VARIANT)" = "$(ECO_BASE_VARIANT)" ]; then \
	  echo "eco: ECO_VARIANT must differ from ECO_BASE_VARIANT ($(ECO_BASE_VARIANT))"; exit 1; \
	fi; \
	for file in $(ECO_BEFORE_KEY) $(if $(ECO_RC_RUN),,$(ECO_SPEF)); do \
	  if [ ! -s "$$file" ]; then echo "eco: $$file is missing or empty"; exit 1; fi; \
	done; \
	key=$$( { echo "$(FLOW_SETTINGS) $(ECO_SETTINGS) ECO_RC=$(ECO_RC)"; cat $(ECO_BEFORE_KEY); \
	          for file in $(ECO_INPUTS); do echo "== $$file"; cat "$$file"; done; \
	          $(if $(ECO_RC_RUN),echo "sign-off parasitics of $(ECO_BASE_VARIANT)"; signoff --version;, \
	          for file in $(ECO_SPEF); do sha256sum "$$file"; done;) } | sha256sum | cut -c1-16 ); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(FLOW_KEYS)/$(ECO_VARIANT).key 2>/dev/null)" = "$$key" ]; then \
	  echo "eco: inputs unchanged, key $$key"; exit 0; \
	fi; \
	rm -f $(FLOW_KEYS)/$(ECO_VARIANT).key $(ECO_RESULTS)/6_*; \
	start=$$(date +%s); \
	$(if $(ECO_RC_RUN),signoff run $(CONFIG) --only parasitics -D variant=$(ECO_BASE_VARIANT) \
	  -j $(SIGNOFF_THREADS) --out $(ECO_RC_OUT); \
	for file in $(ECO_SPEF); do \
	  if [ ! -s "$$file" ]; then echo "eco: sign-off wrote no $$file"; exit 1; fi; \
	done;) \
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco; \
	$(ECO_ORFS) do-6_report do-gds; \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	for file in $(ECO_OUTPUTS); do \
	  if [ ! -s "$$file" ]; then echo "eco: $$file was not written"; exit 1; fi; \
	done; \
	echo "$$key" > $(FLOW_KEYS)/$(ECO_VARIANT).key; \
	echo "eco: done in $$(( $$(date +%s) - start )) s, key $$key, results in $(ECO_RESULTS)"
