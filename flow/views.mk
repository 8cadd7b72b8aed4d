# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the routed block
# ----------------------------------------------------------------------------

VIEWS_RESULTS        ?= $(SIGNOFF_RESULTS)
VIEWS_DIR            ?= $(FLOW_ROOT)/build/views
VIEWS_WORK           ?= $(FLOW_ROOT)/build/views_work
VIEWS_SIGNOFF_REPORT ?= $(FLOW_ROOT)/build/signoff/full/report.json
VIEWS_COMMITTED      := $(FLOW_ROOT)/views
VIEWS_THREADS        ?= 2
VIEWS_TIME_LIMIT     ?= 30m

# ============================================================================
# Inputs
# ============================================================================

VIEWS_ODB      := $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS      := $(VIEWS_RESULTS)/6_final.gds
VIEWS_SPEF     := $(VIEWS_RESULTS)/6_final.spef
VIEWS_NETLIST  := $(VIEWS_RESULTS)/6_final.v
VIEWS_FLOW_SDC := $(VIEWS_RESULTS)/6_final.sdc

VIEWS_MODES    := func shift
VIEWS_GRADE    := $(FLOW_ROOT)/constraints/kiewa_mqd_grade.tcl

# Kit views. The sequential libraries are read from copies in VIEWS_WORK
# (views-kit), the SRAM views are typical only and serve every corner.
VIEWS_KIT_DIR   := $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR   := $(VIEWS_KIT_DIR)/lib/NLDM
VIEWS_TECH_LEF  := $(VIEWS_KIT_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_SRAMS     := fakeram_256x128 fakeram_256x64 fakeram7_64x256
VIEWS_SRAM_LIBS := $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_LIB_DIR)/$(sram).lib)
VIEWS_SEQ_DIR   := $(VIEWS_WORK)/liberty

views_seq = $(foreach vt,L R SL,asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
views_libs = $(foreach vt,L R SL,$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_, \
               AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
               OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) \
             $(addprefix $(VIEWS_SEQ_DIR)/,$(call views_seq,$(1))) $(VIEWS_SRAM_LIBS)

VIEWS_CORNERS   := ss tt ff
VIEWS_LIBS_ss   := $(call views_libs,SS)
VIEWS_LIBS_tt   := $(call views_libs,TT)
VIEWS_LIBS_ff   := $(call views_libs,FF)
VIEWS_KIT_SEQ   := $(addprefix $(VIEWS_LIB_DIR)/,$(foreach corner,SS TT FF,$(call views_seq,$(corner))))

# Models of each mode. Those of mode func keep the plain names that the top
# reads, those of mode shift carry the mode: $(1) mode, $(2) corner
VIEWS_LIB_MODES := func shift
views_lib_name   = kiewa_mqd_$(if $(filter func,$(1)),,$(1)_)$(2)

# Corners at which the SDC is written and checked against sign-off
VIEWS_SDC_CORNERS := ss ff

# ============================================================================
# Outputs
# ============================================================================

VIEWS_GDS_OUT     := $(VIEWS_DIR)/kiewa_mqd.gds
VIEWS_LEF_OUT     := $(VIEWS_DIR)/kiewa_mqd.lef
VIEWS_LIB_OUT     := $(foreach mode,$(VIEWS_LIB_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                       $(VIEWS_DIR)/$(call views_lib_name,$(mode),$(corner)).lib \
                       $(VIEWS_DIR)/$(call views_lib_name,$(mode),$(corner))_early.lib))
VIEWS_NETLIST_OUT := $(VIEWS_DIR)/kiewa_mqd.v $(VIEWS_DIR)/kiewa_mqd_phys.v
VIEWS_SPEF_OUT    := $(VIEWS_DIR)/kiewa_mqd_all_corners.spef
VIEWS_SDC_OUT     := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/kiewa_mqd_$(mode).sdc)
VIEWS_TRUNK_OUT   := $(VIEWS_DIR)/kiewa_mqd_trunk.rpt

# Views committed to the repository, compared by sign-off ([[rebuilt]])
VIEWS_TO_COMMIT   := $(VIEWS_LEF_OUT) $(VIEWS_LIB_OUT)

# ============================================================================
# Steps
# ============================================================================

# $(1) files that must exist and hold data
views_need = for file in $(1); do \
               if [ ! -s "$$file" ]; then echo "views: $$file is missing or empty"; exit 1; fi; \
             done

# $(1) view, $(2) files; one line for each file written
views_check = $(call views_need,$(2)); \
              for file in $(2); do \
                printf 'views  %-8s %-28s %12d bytes\n' $(1) "$$(basename $$file)" "$$(stat -c %s $$file)"; \
              done

# $(1) tool command, $(2) log name; settings go in front as environment
# variables. The log is shown only when the session fails.
# KIEWA_SCAN_ENABLE_FREE is the implementation flow's setting and must not
# reach the hand-off constraints, in which mode func holds scan_en low.
views_run = env -u KIEWA_SCAN_ENABLE_FREE KIEWA_ROOT=$(FLOW_ROOT) timeout --kill-after=60 $(VIEWS_TIME_LIMIT) \
              $(1) > $(VIEWS_WORK)/$(2).log 2>&1 \
            || { status=$$?; tail -n 30 $(VIEWS_WORK)/$(2).log; \
                 echo "views: $(2) failed with status $$status, log $(VIEWS_WORK)/$(2).log"; exit 1; }

views_openroad = $(call views_run,openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit \
                   $(FLOW_ROOT)/flow/$(1),$(2))

views_sta = $(call views_run,sta -no_init -no_splash -exit $(FLOW_ROOT)/flow/$(1),$(2))

# A check prints ok and FAIL lines and ends in status 0, 1 (a failed item)
# or 2 (an input it cannot read); its log is shown in full
# $(1) tool command, $(2) log name
views_verify = status=0; env -u KIEWA_SCAN_ENABLE_FREE timeout --kill-after=60 $(VIEWS_TIME_LIMIT) \
                 $(1) > $(VIEWS_WORK)/$(2).log 2>&1 || status=$$?; \
               grep -E '^(ok|FAIL|ERROR) |^views_' $(VIEWS_WORK)/$(2).log || true; \
               if [ $$status -ne 0 ] || ! grep -q '^ok ' $(VIEWS_WORK)/$(2).log \
                  || grep -q '^FAIL\|^ERROR' $(VIEWS_WORK)/$(2).log; then \
                 echo "views: $(2) failed with status $$status, log $(VIEWS_WORK)/$(2).log"; exit 1; \
               fi

# Sign-off figure of the run, in ns: $(1) figure name
views_figure = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
                 $(VIEWS_SIGNOFF_REPORT) $(1))

# ============================================================================
# Targets
# ============================================================================

.PHONY: views views-all views-inputs views-kit views-check views-gds views-lef views-lib views-arcs \
        views-netlist views-spef views-sdc views-sdc-check views-trunk views-commit views-check-bad

VIEWS_ALL_OUT := $(VIEWS_GDS_OUT) $(VIEWS_LEF_OUT) $(VIEWS_LIB_OUT) $(VIEWS_NETLIST_OUT) \
                 $(VIEWS_SPEF_OUT) $(VIEWS_SDC_OUT) $(VIEWS_TRUNK_OUT)

# The SDC check needs sign-off's slack of the same database, so make signoff
# runs it after the sign-off command; views-all runs it from an earlier one
views: views-gds views-lef views-lib views-arcs views-netlist views-spef views-sdc views-trunk
	@set -e; $(call views_need,$(VIEWS_ALL_OUT)); \
	echo "views: $(words $(VIEWS_ALL_OUT)) files in $(VIEWS_DIR)"

views-all: views views-sdc-check

# Every view needs the whole final stage, so that no view comes from a stage
# that stopped part way
views-inputs:
	@set -e; $(call views_need,$(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SPEF) $(VIEWS_NETLIST) $(VIEWS_FLOW_SDC)); \
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)

# The kit's clock gates give their falling CLK to GCLK arc the condition
# ENA or SE. With scan_en held high the condition is always true, and
# OpenSTA then disables the gate's unconditional arc, so that no rising edge
# passes a gate and every gated register drops out of timing. Neither mode
# holds it high now, but every session reads copies without that condition,
# as sign-off does, so that the views are timed as sign-off times them.
views-kit: views-inputs
	@set -e; mkdir -p $(VIEWS_SEQ_DIR); \
	for library in $(VIEWS_KIT_SEQ); do \
	  copy=$(VIEWS_SEQ_DIR)/$$(basename $$library); \
	  perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $$library > $$copy; \
	  count=$$(diff $$library $$copy | grep -c '^<' || true); \
	  if [ "$$count" -eq 0 ]; then echo "views: no clock gate condition found in $$library"; exit 1; fi; \
	  echo "views  kit      $$(basename $$copy): $$count clock gate conditions removed"; \
	done

# Outputs already in VIEWS_DIR, without building them
views-check:
	@set -e; $(call views_check,all,$(VIEWS_ALL_OUT))

# The stream as the final stage wrote it, checked against the abstract
views-gds: views-lef
	@set -e; rm -f $(VIEWS_GDS_OUT); \
	cp $(VIEWS_GDS) $(VIEWS_GDS_OUT); \
	$(call views_check,gds,$(VIEWS_GDS_OUT)); \
	$(call views_verify,klayout -b -r $(FLOW_ROOT)/flow/views_gds_check.py -rd gds=$(VIEWS_GDS_OUT) \
	  -rd lef=$(VIEWS_LEF_OUT) -rd references="$(VIEWS_SRAMS)",gds_check)

views-lef: views-inputs
	@set -e; rm -f $(VIEWS_LEF_OUT); \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUTPUT=$(VIEWS_LEF_OUT) \
	  $(call views_openroad,views_lef.tcl,lef); \
	$(call views_check,lef,$(VIEWS_LEF_OUT)); \
	$(call views_verify,env VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_LEF_OUT) VIEWS_ODB=$(VIEWS_ODB) \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/views_lef_check.tcl,lef_check)

# One session per mode and corner, each writing the latest and the earliest
# model. With several corners in one session the model takes the slow
# corner's clock to output at every corner.
# The three corners of a mode run side by side, each in its own session
views-lib: views-kit
	@set -e; rm -f $(VIEWS_LIB_OUT); \
	$(call views_need,$(sort $(VIEWS_LIBS_ss) $(VIEWS_LIBS_tt) $(VIEWS_LIBS_ff))); \
	$(foreach mode,$(VIEWS_LIB_MODES), \
	  sessions=""; \
	  $(foreach corner,$(VIEWS_CORNERS), \
	    ( VIEWS_LIBERTY="$(VIEWS_LIBS_$(corner))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
	      VIEWS_MODE_SDC=$(FLOW_ROOT)/constraints/kiewa_mqd_$(mode).sdc VIEWS_CORNER=$(corner) \
	      VIEWS_OUTPUT=$(VIEWS_DIR)/$(call views_lib_name,$(mode),$(corner)).lib \
	      VIEWS_EARLY_OUTPUT=$(VIEWS_DIR)/$(call views_lib_name,$(mode),$(corner))_early.lib \
	        $(call views_openroad,views_liberty.tcl,lib_$(mode)_$(corner)) ) & sessions="$$sessions $$!";) \
	  failed=0; for session in $$sessions; do wait $$session || failed=1; done; \
	  if [ $$failed -ne 0 ]; then echo "views: a Liberty session of mode $(mode) failed"; exit 1; fi; \
	  $(foreach corner,$(VIEWS_CORNERS),grep '^views:' $(VIEWS_WORK)/lib_$(mode)_$(corner).log;)) \
	$(call views_check,lib,$(VIEWS_LIB_OUT))

# The models of each mode at SS and FF against the block's own timing, and
# two stacked copies on the models, in a report in VIEWS_WORK named as the
# model (arcs_ss.rpt, arcs_shift_ss.rpt)
VIEWS_ARCS_OUT := $(foreach mode,$(VIEWS_LIB_MODES),$(foreach corner,ss ff, \
                    $(VIEWS_WORK)/$(subst kiewa_mqd,arcs,$(call views_lib_name,$(mode),$(corner))).rpt))

views-arcs: views-lib
	@set -e; \
	$(foreach mode,$(VIEWS_LIB_MODES),$(foreach corner,ss ff, \
	  $(eval views_model := $(VIEWS_DIR)/$(call views_lib_name,$(mode),$(corner))) \
	  $(eval views_arcs := $(subst kiewa_mqd,arcs,$(call views_lib_name,$(mode),$(corner)))) \
	  rm -f $(VIEWS_WORK)/$(views_arcs).rpt; \
	  VIEWS_LIBERTY="$(VIEWS_LIBS_$(corner))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_MODE_SDC=$(FLOW_ROOT)/constraints/kiewa_mqd_$(mode).sdc VIEWS_CORNER=$(corner) \
	  VIEWS_WORK=$(VIEWS_WORK) VIEWS_ARCS_NAME=$(views_arcs) VIEWS_ARCS_SIDE=block \
	    $(call views_openroad,views_arcs.tcl,$(views_arcs)_block); \
	  VIEWS_CORNER=$(corner) VIEWS_WORK=$(VIEWS_WORK) VIEWS_ARCS_NAME=$(views_arcs) VIEWS_ARCS_SIDE=model \
	  VIEWS_MODEL=$(views_model).lib VIEWS_MODEL_EARLY=$(views_model)_early.lib \
	  VIEWS_OUTPUT=$(VIEWS_WORK)/$(views_arcs).rpt \
	    $(call views_sta,views_arcs.tcl,$(views_arcs)_model); \
	  VIEWS_CORNER=$(corner) VIEWS_WORK=$(VIEWS_WORK) VIEWS_ARCS_NAME=$(views_arcs) VIEWS_ARCS_SIDE=stack \
	  VIEWS_MODEL=$(views_model).lib VIEWS_MODEL_EARLY=$(views_model)_early.lib \
	  VIEWS_OUTPUT=$(VIEWS_WORK)/$(views_arcs).rpt \
	    $(call views_sta,views_arcs.tcl,$(views_arcs)_stack); \
	  sed -n '/^Every port/,$$p' $(VIEWS_WORK)/$(views_arcs).rpt;)) \
	$(call views_check,arcs,$(VIEWS_ARCS_OUT))

views-netlist: views-inputs
	@set -e; rm -f $(VIEWS_NETLIST_OUT); \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_FINAL_NETLIST=$(VIEWS_NETLIST) \
	VIEWS_OUTPUT=$(VIEWS_DIR)/kiewa_mqd.v VIEWS_PHYSICAL=$(VIEWS_DIR)/kiewa_mqd_phys.v \
	  $(call views_openroad,views_netlist.tcl,netlist); \
	$(call views_check,netlist,$(VIEWS_NETLIST_OUT))

# ASAP7 has one set of extraction rules, so one extraction serves every
# corner and is handed off once
views-spef: views-inputs
	@set -e; rm -f $(VIEWS_SPEF_OUT); \
	cp $(VIEWS_SPEF) $(VIEWS_SPEF_OUT); \
	$(call views_check,spef,$(VIEWS_SPEF_OUT))

# Written with the slow and the fast corner in one session
views-sdc: views-kit
	@set -e; rm -f $(VIEWS_SDC_OUT); \
	$(call views_need,$(VIEWS_LIBS_ss) $(VIEWS_LIBS_ff)); \
	$(foreach mode,$(VIEWS_MODES), \
	  VIEWS_CORNERS="$(VIEWS_SDC_CORNERS)" \
	  $(foreach corner,$(VIEWS_SDC_CORNERS),VIEWS_LIBERTY_$(corner)="$(VIEWS_LIBS_$(corner))") \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_GRADE=$(VIEWS_GRADE) \
	  VIEWS_MODE_SDC=$(FLOW_ROOT)/constraints/kiewa_mqd_$(mode).sdc \
	  VIEWS_OUTPUT=$(VIEWS_DIR)/kiewa_mqd_$(mode).sdc \
	    $(call views_openroad,views_sdc.tcl,sdc_$(mode)); \
	  grep '^views:' $(VIEWS_WORK)/sdc_$(mode).log;) \
	$(call views_check,sdc,$(VIEWS_SDC_OUT))

# Each mode SDC read with the hand-off netlist and parasitics in OpenSTA
# must give sign-off's worst setup and hold slack within 1 ps
views-sdc-check: views-sdc views-netlist views-spef
	@set -e; $(call views_need,$(VIEWS_SIGNOFF_REPORT)); \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS), \
	  setup=$(call views_figure,setup_slack_$(mode)_$(shell echo $(corner) | tr a-z A-Z)_ns); \
	  hold=$(call views_figure,hold_slack_$(mode)_$(shell echo $(corner) | tr a-z A-Z)_ns); \
	  $(call views_verify,env VIEWS_LIBERTY="$(VIEWS_LIBS_$(corner))" VIEWS_NETLIST=$(VIEWS_DIR)/kiewa_mqd.v \
	    VIEWS_SPEF=$(VIEWS_SPEF_OUT) VIEWS_SDC=$(VIEWS_DIR)/kiewa_mqd_$(mode).sdc VIEWS_CORNER=$(corner) \
	    VIEWS_SETUP_NS=$$setup VIEWS_HOLD_NS=$$hold \
	    sta -no_init -no_splash -exit $(FLOW_ROOT)/flow/views_sdc_check.tcl,sdc_check_$(mode)_$(corner));))

# The report is made by the layout checks, from the same database. A report
# that fails its check is moved out of the views, where it would pass for a
# good one.
views-trunk: views-inputs
	@set -e; rm -f $(VIEWS_TRUNK_OUT); \
	timeout --kill-after=60 $(VIEWS_TIME_LIMIT) $(MAKE) --no-print-directory -C $(FLOW_ROOT) \
	  -f $(abspath $(firstword $(MAKEFILE_LIST))) trunk-report \
	  TRUNK_DB=$(VIEWS_ODB) TRUNK_REPORT=$(VIEWS_TRUNK_OUT) \
	|| { status=$$?; if [ -f $(VIEWS_TRUNK_OUT) ]; then mv $(VIEWS_TRUNK_OUT) $(VIEWS_WORK)/; fi; \
	     echo "views: trunk-report failed with status $$status, report in $(VIEWS_WORK)"; exit 1; }; \
	$(call views_check,trunk,$(VIEWS_TRUNK_OUT))

# The LEF and the models, copied to their committed place once they are
# built from the database to be released; sign-off then holds the committed
# files equal to the ones it finds built
views-commit:
	@set -e; $(call views_need,$(VIEWS_TO_COMMIT)); \
	mkdir -p $(VIEWS_COMMITTED); \
	cp $(VIEWS_TO_COMMIT) $(VIEWS_COMMITTED)/; \
	$(call views_check,commit,$(addprefix $(VIEWS_COMMITTED)/,$(notdir $(VIEWS_TO_COMMIT))))

# ============================================================================
# Bad cases
# ============================================================================

VIEWS_BAD := $(FLOW_ROOT)/tests/cases/views_bad

# Each check must fail on views spoiled by the case's script: a moved pass-
# through pin and a pin on the wrong layer in the LEF, a pin with no metal in
# the stream, and a port budget changed in the SDC. Each item named must
# fail, and the status must be 1, not 2 for an input that cannot be read.
# $(1) log name, $(2) items
views_bad = if [ $$status -ne 1 ]; then \
              echo "views: $(1) ended with status $$status on its bad case, not 1"; exit 1; fi; \
            for item in $(2); do \
              if ! grep -q "^FAIL  $$item\b" $(VIEWS_WORK)/$(1).log; then \
                echo "views: $(1) did not fail $$item on its bad case"; exit 1; fi; \
            done; \
            echo "views: $(1) failed on its bad case, as it must"

views-check-bad: views-inputs
	@set -e; $(call views_need,$(VIEWS_LEF_OUT) $(VIEWS_GDS_OUT) $(VIEWS_DIR)/kiewa_mqd_func.sdc \
	  $(VIEWS_DIR)/kiewa_mqd.v $(VIEWS_SPEF_OUT) $(VIEWS_SIGNOFF_REPORT)); \
	mkdir -p $(VIEWS_WORK)/bad; \
	tclsh $(VIEWS_BAD)/spoil.tcl $(VIEWS_LEF_OUT) $(VIEWS_DIR)/kiewa_mqd_func.sdc $(VIEWS_WORK)/bad; \
	status=0; env VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_WORK)/bad/kiewa_mqd.lef VIEWS_ODB=$(VIEWS_ODB) \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/views_lef_check.tcl \
	  > $(VIEWS_WORK)/lef_check_bad.log 2>&1 || status=$$?; \
	grep -E '^(ok|FAIL|ERROR) ' $(VIEWS_WORK)/lef_check_bad.log || true; \
	$(call views_bad,lef_check_bad,pins plan passthrough); \
	status=0; klayout -b -r $(FLOW_ROOT)/flow/views_gds_check.py -rd gds=$(VIEWS_GDS_OUT) \
	  -rd lef=$(VIEWS_WORK)/bad/kiewa_mqd.lef -rd references="$(VIEWS_SRAMS)" \
	  > $(VIEWS_WORK)/gds_check_bad.log 2>&1 || status=$$?; \
	grep -E '^(ok|FAIL|ERROR) ' $(VIEWS_WORK)/gds_check_bad.log || true; \
	$(call views_bad,gds_check_bad,pins); \
	status=0; env VIEWS_LIBERTY="$(VIEWS_LIBS_ss)" VIEWS_NETLIST=$(VIEWS_DIR)/kiewa_mqd.v \
	  VIEWS_SPEF=$(VIEWS_SPEF_OUT) VIEWS_SDC=$(VIEWS_WORK)/bad/kiewa_mqd_func.sdc VIEWS_CORNER=ss \
	  VIEWS_SETUP_NS=$(call views_figure,setup_slack_func_SS_ns) VIEWS_HOLD_NS=$(call views_figure,hold_slack_func_SS_ns) \
	  sta -no_init -no_splash -exit $(FLOW_ROOT)/flow/views_sdc_check.tcl \
	  > $(VIEWS_WORK)/sdc_check_bad.log 2>&1 || status=$$?; \
	grep -E '^(ok|FAIL|ERROR) ' $(VIEWS_WORK)/sdc_check_bad.log || true; \
	$(call views_bad,sdc_check_bad,setup)
