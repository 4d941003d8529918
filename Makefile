# ============================================================================
# Makefile
# Build targets by level and stage
# ============================================================================

SHELL   := /bin/bash
PROJECT := $(CURDIR)
BUILD   := $(PROJECT)/build/flow

.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include flow/common.mk
include flow/lane.mk
include flow/core.mk
include flow/checks.mk

# ============================================================================
# Groups
# ============================================================================

.PHONY: help synth ci ci-model ci-function core-early layout signoff
synth: lane-synth core-synth
ci: ci-model ci-function check-fourstate lane-ci lane-early core-early
	@echo "ci: 6 passed, 0 failed"

# Reference model, generated cases and FP32 units
ci-model:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) tests/model/test_spmv_model.py
	bash tests/fp/run.sh
	$(PYTHON) tests/lane/run_lane_test.py
	bash tests/top_units/run.sh
	bash tests/top/run_smoke.sh

# Sign-off's lock, design, bench, coverage and mutant checks at both levels
ci-function:
	signoff run signoff/spmv_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_lane
	signoff run signoff/spmv_core.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_core

# Sign-off's early checks on the top's synthesized netlist
core-early: $(CORE)/1_synth.v
	signoff run signoff/spmv_core.toml --early $(CORE)/1_synth.v

# ============================================================================
# Sign-off
# ============================================================================

# Every level from the checkout to GDS and hand-off views
layout:
	$(MAKE) lane-final lane-views
	$(MAKE) core-final core-views

# Each level's sign-off run and the project's own checks. A failed step
# does not stop the later ones, and the target fails at the end if any did.
signoff: layout
	@status=0; \
	signoff run signoff/spmv_lane.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/spmv_core.toml -j $(THREADS) --record || status=1; \
	$(MAKE) -k checks-all || status=1; \
	exit $$status

help:
	@echo "Lane partition:  lane-synth lane-floorplan lane-pdn lane-place lane-views lane-check"
	@echo "Top level:       core-synth core-early"
	@echo "Sign-off:        layout (both levels to GDS and views), signoff (layout, sign-off runs, own checks)"
	@echo "Pictures:        core-picture lane-picture (README layouts from the final databases)"
	@echo "Integration:     ci (model, bench, coverage, mutants, lane through global placement, early sign-off), synth"
	@echo "Options:         SPMV_STUB=DIR (stand-in spmv_lane.sv and spmv_core.sv)"
	@echo "                 SPMV_LANE_WIDTH=UM (fixed lane width), LANE_VIEW_SOURCE=STAGE"
