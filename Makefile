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

# ============================================================================
# Groups
# ============================================================================

.PHONY: help synth ci core-early
synth: lane-synth core-synth
ci: lane-ci lane-early core-early

# Sign-off's early checks on the top's synthesized netlist
core-early: $(CORE)/1_synth.v
	signoff run signoff/spmv_core.toml --early $(CORE)/1_synth.v

help:
	@echo "Lane partition:  lane-synth lane-floorplan lane-pdn lane-place lane-views lane-check"
	@echo "Top level:       core-synth core-early"
	@echo "Integration:     ci (lane through global placement, gated, and early sign-off), synth"
	@echo "Options:         SPMV_STUB=DIR (stand-in spmv_lane.sv and spmv_core.sv)"
	@echo "                 SPMV_LANE_WIDTH=UM (fixed lane width), LANE_VIEW_SOURCE=STAGE"
