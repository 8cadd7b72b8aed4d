# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off of kiewa_mqd
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT      := $(abspath .)
BUILD     := build
CONFIG    := signoff/kiewa_mqd.toml

.PHONY: all ci unit model bench signoff signoff-early views clean

all: place

# Flow stages and models
include flow/flow.mk
include model/model.mk

# Project's own unit benches
unit:
	tests/unit/run_quote_store.sh
	tests/unit/run_frontend.sh
	python3 tests/test_ref_model.py

# Function checks of the sign-off command
SIGNOFF_THREADS ?= 4

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# Constraints and taps on the placed database
signoff-early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# Continuous integration
ci: bench unit place signoff-early check-floorplan check-floorplan-bad

# Full sign-off
signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
