# ----------------------------------------------------------------------------
# flow.mk  ORFS stages from synthesis to GDS
# ----------------------------------------------------------------------------

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    := $(FLOW_ROOT)/build/flow
FLOW_KEYS     := $(FLOW_BUILD)/keys
FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/kiewa_mqd/base
PLACED_ODB    := $(FLOW_RESULTS)/3_place.odb

FLOW_THREADS    ?= 8
# Detailed routing of run 04 was stopped by a 3 h limit in its third
# iteration, so each stage now has 6 h
FLOW_TIME_LIMIT ?= 6h

# The platform sets its own list, so the full list goes on make's command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_SETTINGS := DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
                 NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_ORFS     := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(FLOW_SETTINGS)

# ============================================================================
# Stage inputs, relative to the project root
# ============================================================================

flow_files = $(patsubst $(FLOW_ROOT)/%,%,$(sort $(wildcard $(addprefix $(FLOW_ROOT)/,$(1)))))

# Constraint files that the flow reads. The shift mode's file is read only by
# sign-off, the views and the checks, so a change to it redoes no stage.
FLOW_CONSTRAINTS      := constraints/kiewa_mqd_func.sdc constraints/kiewa_mqd_ports.tcl \
                         constraints/kiewa_mqd_grade.tcl constraints/kiewa_mqd_crossings.tcl

FLOW_SYNTH_INPUTS     := $(call flow_files,flow/config.mk flow/synth.mk rtl/*.sv $(FLOW_CONSTRAINTS))
FLOW_FLOORPLAN_INPUTS := $(call flow_files,flow/config.mk flow/floorplan.mk flow/floorplan_*.tcl \
                           flow/scan_swap.tcl flow/pins.tcl flow/macro_*.tcl flow/tapcell.tcl \
                           flow/pdn*.tcl flow/supply_check.tcl)
FLOW_PLACE_INPUTS     := $(call flow_files,flow/config.mk flow/place.mk flow/global_place_post.tcl \
                           flow/scan_stitch.tcl flow/constraint_check.tcl flow/spare_cells.tcl \
                           flow/floorplan_geometry.tcl flow/detail_place_*.tcl flow/supply_check.tcl)
FLOW_CTS_INPUTS       := $(call flow_files,flow/cts.mk flow/cts_*.tcl flow/sram_clock.tcl flow/clock_balance.tcl \
                           flow/clock_gates.tcl)
FLOW_GRT_INPUTS       := $(call flow_files,flow/route.mk flow/global_route_*.tcl)
FLOW_ROUTE_INPUTS     := $(call flow_files,flow/route.mk flow/trunk_route.mk flow/trunk_route_*.tcl scripts/trunk_report.tcl)
FLOW_FINISH_INPUTS    := $(call flow_files,flow/route.mk flow/final_*.tcl)

# ============================================================================
# Stages
# ============================================================================

# A stage is run again when its key, a hash of its inputs' content, its
# settings and the key of the stage before it, has changed, or when its
# database is missing. File dates play no part.
# $(1) stage, $(2) inputs, $(3) stage before, $(4) ORFS targets, $(5) database,
# $(6) settings of this stage alone, which join its key only when given
define flow_stage
	@mkdir -p $(FLOW_KEYS)
	@set -e; cd $(FLOW_ROOT); \
	key=$$( { echo "$(FLOW_SETTINGS)"; $(if $(6),echo "$(6)";) cat $(FLOW_KEYS)/$(3).key 2>/dev/null || true; \
	          for file in $(2); do echo "== $$file"; cat "$$file"; done; } | sha256sum | cut -c1-16 ); \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$(cat $(FLOW_KEYS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, key $$key"; exit 0; \
	fi; \
	rm -f $(FLOW_KEYS)/$(1).key; \
	start=$$(date +%s); \
	timeout --kill-after=60 $(FLOW_TIME_LIMIT) $(FLOW_ORFS) $(6) $(4); \
	echo "$$key" > $(FLOW_KEYS)/$(1).key; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s, key $$key"
endef

.PHONY: synth floorplan place cts grt route finish place-report check-floorplan check-floorplan-bad

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),none,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),synth,do-floorplan,2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),floorplan,do-place,3_place.odb)

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),place,do-cts,4_cts.odb)

grt: cts
	$(call flow_stage,grt,$(FLOW_GRT_INPUTS),cts,do-5_1_grt,5_1_grt.odb)

# FLOW_ROUTE_ITERATIONS is the last iteration of the detailed router, which
# counts from 0, so a value of 1 runs two iterations, violations or not. A
# first pass then reaches GDS and sign-off in a working day. The antenna
# repair after it is left out, since each of its rounds routes the whole
# block again. Left empty, the router runs to its own end.
FLOW_ROUTE_ITERATIONS ?=
FLOW_ROUTE_LIMITED    := $(if $(FLOW_ROUTE_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_ITERATIONS) \
                           SKIP_ANTENNA_REPAIR_POST_DRT=1)

route: grt
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),grt,do-5_2_route_trunk do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,$(FLOW_ROUTE_LIMITED))

finish: route
	$(call flow_stage,finish,$(FLOW_FINISH_INPUTS),route,do-finish do-gds,6_final.gds)

# ============================================================================
# Reports and checks on the placed database
# ============================================================================

# Timing at SS by unit, congestion from a global route and layout pictures
place-report: place
	timeout --kill-after=60 1h $(FLOW_ORFS) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	timeout --kill-after=60 1h $(FLOW_ORFS) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/place_images.tcl RUN_LOG_NAME_STEM=3_place_images

# Picture of the database signed off, for the README and run records
ROUTED_IMAGE ?= $(FLOW_BUILD)/reports/asap7/kiewa_mqd/$(SIGNOFF_VARIANT)/kiewa_routed.png

routed-image: $(SIGNOFF_STAGE)
	timeout --kill-after=60 1h $(FLOW_ORFS) run FLOW_VARIANT=$(SIGNOFF_VARIANT) OR_ARGS=-gui \
	  ROUTED_IMAGE=$(abspath $(ROUTED_IMAGE)) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/routed_image.tcl RUN_LOG_NAME_STEM=6_routed_image
	@test -s $(ROUTED_IMAGE) || { echo "routed-image: $(ROUTED_IMAGE) was not written"; exit 1; }

FLOW_CHECK_SDC      := constraints/kiewa_mqd_func.sdc constraints/kiewa_mqd_shift.sdc
FLOW_CHECK_SETTINGS := flow/config.mk flow/floorplan.mk flow/place.mk
FLOW_CHECK_GRADE    := constraints/kiewa_mqd_grade.tcl
FLOW_BAD_CASE       := tests/cases/check_floorplan_bad

# $(1) database, $(2) settings files, $(3) grade script
flow_check = cd $(FLOW_ROOT) && CHECK_ODB=$(strip $(1)) CHECK_SETTINGS="$(strip $(2))" CHECK_GRADE=$(strip $(3)) \
  CHECK_SDC="$(FLOW_CHECK_SDC)" timeout 20m openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# A bad case must end in status 1 and a FAIL line of the item given (any
# item when none is), not in status 2 for an input that cannot be read
# $(1) log name, $(2) database, $(3) settings files, $(4) grade script, $(5) item
flow_check_bad = status=0; \
  $(call flow_check,$(2),$(3),$(4)) > $(FLOW_BUILD)/$(1).log || status=$$?; \
  cat $(FLOW_BUILD)/$(1).log; \
  if [ $$status -ne 1 ] || ! grep -q '^FAIL  $(strip $(5))\b' $(FLOW_BUILD)/$(1).log; then \
    echo "check_floorplan ended with status $$status on bad input $(1), not with a failed check"; exit 1; \
  fi; \
  echo "check_floorplan failed on bad input $(1), as it must"

check-floorplan: place
	$(call flow_check,$(PLACED_ODB),$(FLOW_CHECK_SETTINGS),$(FLOW_CHECK_GRADE))

# The case's settings and grade script on the placed database, then the
# project's own settings on the floorplan database. The chains are stitched
# only in placement, so every scan_out of the floorplan is still tied low.
# Then the macro check of the floorplan stage on that database with its
# SRAMs removed, and last the spare count on the placed database with one
# spare gate removed.
check-floorplan-bad: place
	@mkdir -p $(FLOW_BUILD)
	@$(call flow_check_bad,check_floorplan_bad,$(PLACED_ODB),$(FLOW_BAD_CASE)/settings.mk, \
	  $(FLOW_BAD_CASE)/kiewa_mqd_grade.tcl,)
	@$(call flow_check_bad,check_floorplan_unstitched,$(FLOW_RESULTS)/2_floorplan.odb, \
	  $(FLOW_CHECK_SETTINGS),$(FLOW_CHECK_GRADE),scan)
	@status=0; cd $(FLOW_ROOT) && CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_HOME=$(FLOW_HOME) \
	  KIEWA_ROOT=$(FLOW_ROOT) REPORTS_DIR=$(FLOW_BUILD) timeout 10m openroad -threads 2 -no_init -no_splash \
	  -exit tests/cases/macro_check_bad/no_macros.tcl > $(FLOW_BUILD)/macro_check_bad.log 2>&1 || status=$$?; \
	cat $(FLOW_BUILD)/macro_check_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q 'FLW-0972' $(FLOW_BUILD)/macro_check_bad.log; then \
	  echo "macro_check.tcl ended with status $$status on bad input macro_check_bad, not with FLW-0972"; exit 1; \
	fi; \
	echo "macro_check.tcl failed on bad input macro_check_bad, as it must"
	@status=0; cd $(FLOW_ROOT) && CHECK_ODB=$(PLACED_ODB) KIEWA_ROOT=$(FLOW_ROOT) \
	  timeout 10m openroad -threads 2 -no_init -no_splash -exit tests/cases/spare_cells_bad/one_missing.tcl \
	  > $(FLOW_BUILD)/spare_cells_bad.log 2>&1 || status=$$?; \
	cat $(FLOW_BUILD)/spare_cells_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q 'FLW-0965' $(FLOW_BUILD)/spare_cells_bad.log; then \
	  echo "spare_cells.tcl ended with status $$status on bad input spare_cells_bad, not with FLW-0965"; exit 1; \
	fi; \
	echo "spare_cells.tcl failed on bad input spare_cells_bad, as it must"
