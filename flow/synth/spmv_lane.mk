# ============================================================================
# spmv_lane.mk
# ORFS synthesis settings for the lane partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = spmv_lane
export DESIGN_NICKNAME = spmv_lane
export PLATFORM        = asap7

# ============================================================================
# Sources
# ============================================================================

# SPMV_STUB names a folder whose spmv_lane.sv stands in for the lane's top
# module while that file is missing.
LANE_SOURCES = $(wildcard $(PROJECT_ROOT)/rtl/pkg/*.sv) \
               $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) \
               $(wildcard $(PROJECT_ROOT)/rtl/fp/*.sv) \
               $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)
ifneq ($(SPMV_STUB),)
LANE_SOURCES := $(filter-out %/spmv_lane.sv,$(LANE_SOURCES)) $(SPMV_STUB)/spmv_lane.sv
endif

export VERILOG_FILES      = $(LANE_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/spmv_lane.func.sdc

# ============================================================================
# Macros
# ============================================================================

LANE_MACROS = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach m,$(LANE_MACROS),$(PLATFORM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LANE_MACROS),$(PLATFORM_VIEWS)/lib/NLDM/$(m).lib)

# ============================================================================
# Mapping
# ============================================================================

# The platform maps at the fast corner unless told otherwise.
export CORNER = WC

# LVT comes first, so flops, ties and clock buffers are LVT; SLVT must stay
# at most 35% of the cells, which the synthesis report checks.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) makes slow carry chains at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 1176

# Module names survive in cell names only with both settings.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
