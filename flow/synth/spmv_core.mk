# ============================================================================
# spmv_core.mk
# ORFS synthesis settings for the top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = spmv_core
export DESIGN_NICKNAME = spmv_core
export PLATFORM        = asap7

# ============================================================================
# Sources
# ============================================================================

# The lane's sources are read for its ports only: it stays a black box that
# the lane's own build replaces with its views.
CORE_SOURCES = $(wildcard $(PROJECT_ROOT)/rtl/pkg/*.sv) \
               $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) \
               $(wildcard $(PROJECT_ROOT)/rtl/fp/*.sv) \
               $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv) \
               $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
ifneq ($(SPMV_STUB),)
CORE_SOURCES := $(filter-out %/spmv_lane.sv %/spmv_core.sv,$(CORE_SOURCES)) \
                $(SPMV_STUB)/spmv_lane.sv $(SPMV_STUB)/spmv_core.sv
endif

export VERILOG_FILES      = $(CORE_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = spmv_lane
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/spmv_core.func.sdc

# ============================================================================
# Macros
# ============================================================================

# The lane's memories are listed too, so that its wrappers parse while the
# lane itself stays a black box.
CORE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach m,$(CORE_MACROS),$(PLATFORM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(CORE_MACROS),$(PLATFORM_VIEWS)/lib/NLDM/$(m).lib)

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
