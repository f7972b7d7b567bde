SHELL   := /bin/bash
CONFIG  := signoff/castle_elp.toml
BUILD   := build
THREADS ?= 8
export FLOW_CORES ?= $(THREADS)

.PHONY: test ci lock function early own-checks four-state model

test: ci

include flow/flow.mk
include flow/views.mk
include flow/eco.mk

PLACED := $(FLOW_RESULTS)/3_place.odb

# CI
# The bench, the flow through placement and the constraints' early check, then the own scripts.
ci: lock function place early check-floorplan own-checks

lock:
	signoff lock

function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED) --out $(BUILD)/signoff/early

# OWN CHECKS
own-checks: four-state
	python3 scripts/four_state_reset.py --self-test
	python3 scripts/check_topmetal2.py --self-test
	python3 scripts/scan_shift.py --self-test
	python3 scripts/clock_report.py --self-test
	python3 scripts/idle_regions.py
	python3 scripts/idle_regions.py --self-test
	python3 scripts/random_start.py
	python3 scripts/random_start.py --self-test
	python3 scripts/check_views.py --self-test

four-state:
	python3 scripts/four_state_reset.py

# PROTOCOL MODELS
model:
	bash model/murphi/run.sh
