SHELL       := /bin/bash
CONFIG      := signoff/castle_elp.toml
BUILD       := build
THREADS     ?= 8

.PHONY: test ci lock bench function model early check-floorplan

test: ci

-include flow/flow.mk

# CI
ci: lock function place early check-floorplan

lock:
	signoff lock

function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/function

# PROTOCOL MODELS
model:
	bash model/murphi/run.sh
