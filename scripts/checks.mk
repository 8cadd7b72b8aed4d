# ----------------------------------------------------------------------------
# checks.mk  Layout checks of skew, outline, SLVT, trunks, scan_en
# ----------------------------------------------------------------------------

CHECK_DIR        := $(FLOW_ROOT)/build/checks
CHECK_THREADS    ?= 2
CHECK_TIME_LIMIT ?= 30m

# Databases checked, each of which can be pointed at another run
SKEW_DB          ?= $(SIGNOFF_RESULTS)/6_final.odb
SKEW_SPEF        ?= $(SKEW_DB:.odb=.spef)
SKEW_SDC         ?= $(FLOW_ROOT)/constraints/kiewa_mqd_func.sdc
OUTLINE_DB       ?= $(FLOW_RESULTS)/2_floorplan.odb
OUTLINE_NETLIST  ?= $(FLOW_RESULTS)/1_synth.odb
SLVT_DB          ?= $(SIGNOFF_RESULTS)/6_final.odb
TRUNK_DB         ?= $(SIGNOFF_RESULTS)/6_final.odb
TRUNK_REPORT     ?= $(CHECK_DIR)/kiewa_mqd_trunk.rpt
SCAN_ENABLE_DB   ?= $(SIGNOFF_RESULTS)/6_final.odb
SCAN_ENABLE_SPEF ?= $(SCAN_ENABLE_DB:.odb=.spef)
SCAN_ENABLE_SDC  ?= $(FLOW_ROOT)/constraints/kiewa_mqd_shift.sdc

# The bad cases are DEFs that are read with the kit's LEFs at run time
CHECK_CASES      := $(FLOW_ROOT)/tests/cases
CHECK_KIT_LEF    := $(FLOW_HOME)/platforms/asap7/lef
CHECK_CASE_LEFS  := $(CHECK_KIT_LEF)/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(CHECK_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(CHECK_KIT_LEF)/$(sram).lef)

# $(1) log name, $(2) settings, $(3) script. The functional SDC holds scan
# shift off only when KIEWA_SCAN_ENABLE_FREE is unset.
check_run = env -u KIEWA_SCAN_ENABLE_FREE FLOW_HOME=$(FLOW_HOME) KIEWA_ROOT=$(FLOW_ROOT) $(2) \
  timeout --kill-after=60 $(CHECK_TIME_LIMIT) openroad -threads $(CHECK_THREADS) -no_init -no_splash \
  -log $(CHECK_DIR)/$(1).log -exit $(FLOW_ROOT)/scripts/$(strip $(3))

# A bad case must end in a missed target (status 1 and a FAIL line, one for
# each item given), not in an input that cannot be read
# $(1) log name, $(2) settings, $(3) script, $(4) items
check_bad = status=0; $(call check_run,$(1),$(2),$(3)) || status=$$?; \
  if [ $$status -ne 1 ] || ! grep -q '^FAIL' $(CHECK_DIR)/$(1).log; then \
    echo "$(strip $(3)) ended with status $$status on bad input $(1), not with a failed check"; exit 1; \
  fi; \
  $(foreach item,$(4),if ! grep -q '^FAIL  $(item)\b' $(CHECK_DIR)/$(1).log; then \
    echo "$(strip $(3)) did not fail $(item) on bad input $(1)"; exit 1; \
  fi;) \
  echo "$(strip $(3)) failed on bad input $(1), as it must"

# An input that cannot be read must end in status 2 and an ERROR line
# $(1) log name, $(2) settings, $(3) script
check_unreadable = status=0; $(call check_run,$(1),$(2),$(3)) || status=$$?; \
  if [ $$status -ne 2 ] || ! grep -q '^ERROR' $(CHECK_DIR)/$(1).log; then \
    echo "$(strip $(3)) ended with status $$status on unreadable input $(1), not with status 2"; exit 1; \
  fi; \
  echo "$(strip $(3)) stopped on unreadable input $(1), as it must"

.PHONY: layout-checks layout-checks-bad check-skew check-skew-bad check-outline check-outline-bad \
        check-slvt check-slvt-bad trunk-report trunk-report-bad \
        check-scan-enable check-scan-enable-bad check-scan-enable-placed

layout-checks: check-skew check-outline check-slvt trunk-report

layout-checks-bad: check-skew-bad check-outline-bad check-slvt-bad trunk-report-bad

# ============================================================================
# clk_core skew, one session a corner
# ============================================================================

check-skew:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in SS FF; do \
	  $(call check_run,skew_$$corner,CHECK_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF) SKEW_SDC=$(SKEW_SDC) \
	    SKEW_CORNER=$$corner,check_skew.tcl) || status=1; \
	done; \
	grep -h '^clk_core skew' $(CHECK_DIR)/skew_SS.log $(CHECK_DIR)/skew_FF.log || status=1; \
	exit $$status

# Twelve buffers in series to one of two flops, and no SRAM. The same case
# with a SPEF named that does not exist, then the routed trunk case with no
# SPEF named, must each stop as unreadable.
check-skew-bad:
	@mkdir -p $(CHECK_DIR)
	@for corner in SS FF; do \
	  $(call check_bad,skew_bad_$$corner,CHECK_DB=$(CHECK_CASES)/check_skew_bad/kiewa_skew.def \
	    CHECK_LEFS="$(CHECK_CASE_LEFS)" SKEW_SDC=$(CHECK_CASES)/check_skew_bad/clocks.sdc \
	    SKEW_CORNER=$$corner,check_skew.tcl,skew srams); \
	done
	@$(call check_unreadable,skew_missing_spef,CHECK_DB=$(CHECK_CASES)/check_skew_bad/kiewa_skew.def \
	  CHECK_LEFS="$(CHECK_CASE_LEFS)" SKEW_SDC=$(CHECK_CASES)/check_skew_bad/clocks.sdc \
	  SKEW_SPEF=$(CHECK_DIR)/missing.spef SKEW_CORNER=SS,check_skew.tcl)
	@$(call check_unreadable,skew_routed_no_spef,CHECK_DB=$(CHECK_CASES)/trunk_report_good/kiewa_trunk.def \
	  CHECK_LEFS="$(CHECK_CASE_LEFS)" SKEW_SDC=$(CHECK_CASES)/check_skew_bad/clocks.sdc \
	  SKEW_CORNER=SS,check_skew.tcl)

# ============================================================================
# Floorplan outline and starting utilization
# ============================================================================

check-outline:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,outline,CHECK_DB=$(OUTLINE_DB) OUTLINE_NETLIST=$(OUTLINE_NETLIST),check_outline.tcl)

# The right core area in an outline of aspect 1.49, against the real netlist
check-outline-bad:
	@mkdir -p $(CHECK_DIR)
	@$(call check_bad,outline_bad,CHECK_DB=$(CHECK_CASES)/check_outline_bad/kiewa_outline.def \
	  CHECK_LEFS="$(CHECK_CASE_LEFS)" OUTLINE_NETLIST=$(OUTLINE_NETLIST),check_outline.tcl)

# ============================================================================
# SLVT share
# ============================================================================

check-slvt:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,slvt,CHECK_DB=$(SLVT_DB),check_slvt.tcl)

# Three SLVT cells of four, with taps and a filler left out
check-slvt-bad:
	@mkdir -p $(CHECK_DIR)
	@$(call check_bad,slvt_bad,CHECK_DB=$(CHECK_CASES)/check_slvt_bad/kiewa_slvt.def \
	  CHECK_LEFS="$(CHECK_CASE_LEFS)",check_slvt.tcl)

# ============================================================================
# Clock trunk report
# ============================================================================

trunk-report:
	@mkdir -p $(CHECK_DIR) $(dir $(TRUNK_REPORT))
	@$(call check_run,trunk,CHECK_DB=$(TRUNK_DB) TRUNK_REPORT=$(TRUNK_REPORT),trunk_report.tcl)

# One trunk branch dropped to M3 far from any pin. The same DEF with that
# branch on M7 must pass, so that the failure is known to come from the M3.
trunk-report-bad:
	@mkdir -p $(CHECK_DIR)
	@$(call check_bad,trunk_bad,CHECK_DB=$(CHECK_CASES)/trunk_report_bad/kiewa_trunk.def \
	  CHECK_LEFS="$(CHECK_CASE_LEFS)" TRUNK_CLOCKS=clk_core TRUNK_REPORT=$(CHECK_DIR)/trunk_bad.rpt, \
	  trunk_report.tcl)
	@$(call check_run,trunk_good,CHECK_DB=$(CHECK_CASES)/trunk_report_good/kiewa_trunk.def \
	  CHECK_LEFS="$(CHECK_CASE_LEFS)" TRUNK_CLOCKS=clk_core TRUNK_REPORT=$(CHECK_DIR)/trunk_good.rpt, \
	  trunk_report.tcl) || { echo "trunk_report.tcl failed on the good variant of its bad case"; exit 1; }

# ============================================================================
# scan_en in mode shift, one session a corner
# ============================================================================

check-scan-enable:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in SS FF; do \
	  $(call check_run,scan_enable_$$corner,CHECK_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	    SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_CORNER=$$corner \
	    SCAN_ENABLE_REPORT=$(CHECK_DIR)/kiewa_mqd_scan_enable_$$corner.rpt,check_scan_enable.tcl) || status=1; \
	done; \
	exit $$status

# The shift SDC with scan_en held high, as it stood before, on the same
# database at SS
check-scan-enable-bad:
	@mkdir -p $(CHECK_DIR)
	@$(call check_bad,scan_enable_bad,CHECK_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	  SCAN_ENABLE_SDC=$(CHECK_CASES)/check_scan_enable_bad/shift_held.sdc SCAN_ENABLE_CORNER=SS \
	  SCAN_ENABLE_REPORT=$(CHECK_DIR)/kiewa_mqd_scan_enable_bad.rpt,check_scan_enable.tcl,pins setup hold)

# Both on the placed database, with placement estimates
check-scan-enable-placed: place
	@$(MAKE) --no-print-directory check-scan-enable check-scan-enable-bad \
	  SCAN_ENABLE_DB=$(PLACED_ODB) SCAN_ENABLE_SPEF=
