# ============================================================================
# Makefile
# Build, test and sign-off targets of Argus-SF
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
export TMPDIR ?= /tmp

include tools/flow.mk
include tools/flow_top.mk
include tools/sim.mk
include mk/model.mk

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: help ci sim signoff-function flow checks

help:
	@echo "make ci          what continuous integration runs"
	@echo "make sim         every testbench run in the simulator"
	@echo "make flow        both levels through the furthest stage in CI"
	@echo "make model       the protocol models (outside CI)"

sim: sim-all

# Testbench, lock and design at both levels
signoff-function:
	$(SIGNOFF) run signoff/sf_slice.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/sf_slice.function
	$(SIGNOFF) run signoff/argus_sf.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/argus_sf.function

CI_FUNCTION_CHECKS ?= lock,design,bench

# Layout of both levels
flow: place-sf_slice place-argus_sf

# Placed-design rules and early sign-off of both levels
checks: check-floorplan-sf_slice check-floorplan-argus_sf signoff-early-sf_slice signoff-early-argus_sf

ci: signoff-function flow checks
