# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off of kiewa_mqd
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT      := $(abspath .)
BUILD     := build
CONFIG    := signoff/kiewa_mqd.toml

.PHONY: all ci unit model bench signoff signoff-run own-checks signoff-early views clean

all: finish

# Flow variant signed off, checked and handed off: eco, the timing ECO on
# the flow's routed database (make eco), which mends the last misses with
# extracted parasitics, or base, the flow's own result
SIGNOFF_VARIANT ?= eco
SIGNOFF_RESULTS  = $(FLOW_BUILD)/results/asap7/kiewa_mqd/$(SIGNOFF_VARIANT)
SIGNOFF_STAGE   := $(if $(filter base,$(SIGNOFF_VARIANT)),finish,eco)

# Flow stages, hand-off views, own checks and simulations, models
include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include scripts/checks.mk
include tests/sims.mk
include model/model.mk

# Project's own unit benches
unit:
	tests/unit/run_quote_store.sh
	tests/unit/run_frontend.sh
	tests/unit/run_out_buffer.sh
	python3 tests/test_ref_model.py
	python3 tests/scan/test_scan_source.py

# Function checks of the sign-off command
SIGNOFF_THREADS ?= 4

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# Constraints and taps on the placed database
signoff-early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# Continuous integration
ci: bench unit xprop xprop-bad trunk-report-bad place check-scan-enable-placed signoff-early \
    check-floorplan check-floorplan-bad

# ============================================================================
# Full sign-off
# ============================================================================

# The hand-off views, the sign-off command and every own check run,
# whatever the others give; the target fails if any of them failed. The
# views come first, since sign-off compares the committed LEF and Liberty
# files with the ones just built, and the SDC check follows sign-off,
# whose slack it must match. A run that renews the records
# (SIGNOFF_RECORD=--record) also copies the LEF and Liberty files just
# built to views/ before sign-off starts, for a commit with runs/signoff.csv;
# in run 20 they were copied by hand as sign-off started, and its rebuilt
# check read the old ones first. A run without it holds the committed
# views to the built ones.
OWN_CHECKS := check-outline check-skew check-slvt trunk-report check-scan-enable scan-shift scan-shift-bad \
              check-outline-bad check-skew-bad check-slvt-bad check-scan-enable-bad \
              xprop xprop-bad trunk-report-bad

signoff: $(SIGNOFF_STAGE)
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	if [ -n "$(SIGNOFF_RECORD)" ]; then $(MAKE) --no-print-directory views-commit || status=1; fi; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory views-sdc-check || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_RECORD ?=

signoff-run:
	signoff run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) \
	  --out $(BUILD)/signoff/full

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

clean:
	rm -rf $(BUILD)/*
