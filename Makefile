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
# The testbench runs beside the flow through placement, the early check and the own-check scripts.
# Its log is printed once both have ended, and either one failing fails the target.
ci: lock
	@mkdir -p $(BUILD)
	@{ $(MAKE) --no-print-directory function > $(BUILD)/function.log 2>&1; echo $$? > $(BUILD)/function.status; } & \
	$(MAKE) --no-print-directory place early check-floorplan own-checks; status=$$?; \
	wait; cat $(BUILD)/function.log; \
	echo "function: exit $$(cat $(BUILD)/function.status), flow and own checks: exit $$status"; \
	[ $$status -eq 0 ] && [ "$$(cat $(BUILD)/function.status)" = 0 ]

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
	python3 scripts/reset_assertion.py --self-test
	python3 scripts/reset_assertion.py

four-state:
	python3 scripts/four_state_reset.py

# PROTOCOL MODELS
model:
	bash model/murphi/run.sh
