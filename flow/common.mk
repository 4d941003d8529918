# ============================================================================
# common.mk
# Stage keys, tools and settings shared by every level
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
export FLOW_HOME PDK_ROOT

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS      := 8
PYTHON       := python3

# The platform assigns DONT_USE_CELLS itself, so it can only be extended on
# ORFS's command line. DFFHQx4 has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) \
       "DONT_USE_CELLS=$(ORFS_DONT_USE)" $(if $(SPMV_STUB),SPMV_STUB=$(SPMV_STUB))

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# ============================================================================
# Stage keys
# ============================================================================

# A stage's key hashes the content of what it reads and the key of the stage
# before it. The key file is rewritten only when the key changes, so a stage
# runs again when an input's content changes and never for a date alone.
TOOL_VERSIONS := $(shell { yosys -V; openroad -version; } 2>&1 | tr -s ' \n' ' ')

stage_key = $(firstword $(shell { echo '$(2)'; cat $(1); } | sha256sum))

define key_file
$(1): FORCE
	@mkdir -p $$(@D)
	@echo $(2) | cmp -s - $$@ || echo $(2) > $$@
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Stage runner
# ============================================================================

# $(call run_openroad,ENVIRONMENT,SCRIPT,LOG)
define run_openroad
	@mkdir -p $(dir $(3))
	@echo "openroad $(notdir $(2)) > $(3)"
	@env $(1) $(OPENROAD) $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }
endef

# ============================================================================
# Layout pictures
# ============================================================================

# $(call layout_picture,DATABASE,DESIGN,PNG,OPTIONS)
# A picture reads the database the build holds and never asks for it to be
# made, because a missing or stale key would start the flow from synthesis.
PICTURE_DIR ?= $(BUILD)/pictures

define layout_picture
	@test -f $(1) || { echo "layout picture: no $(1)"; exit 1; }
	$(call run_openroad,PICTURE_ODB=$(1) PICTURE_CELLS=$(PICTURE_DIR)/$(2)_cells.txt,flow/pnr/layout_cells.tcl,$(PICTURE_DIR)/$(2)_cells.log)
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DIR)/$(2)_cells.txt $(3) $(4)
endef
