# REDM block build. Run from the repository root.

SHELL := /bin/bash
export TMPDIR ?= /tmp

THREADS ?= 4
BUILD   := build

.PHONY: all rtl synth floorplan place picture check-floorplan route gds signoff \
        bench bench-gather bench-sim cases cases-check model ci lock early clean

all: place

# TOOL SETTINGS AND TARGETS
include tools/tools.mk

# REFERENCE MODEL AND CASES
include model/model.mk

# TESTBENCHES
include tb/bench.mk

# PROTOCOL MODELS
include formal/model.mk

# OWN CHECKS
include scripts/checks.mk

# SIGN-OFF
lock:
	signoff lock

early: $(BUILD)/pnr/placed.def
	signoff run signoff/redm.toml --early $(BUILD)/pnr/placed.def

signoff:
	signoff run signoff/redm.toml

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/bench $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/checks
