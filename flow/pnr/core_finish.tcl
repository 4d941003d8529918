# ============================================================================
# core_finish.tcl
# Fill, final database, extraction and sign-off figures
# ============================================================================

set build $::env(SPMV_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/5_2_route.odb

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires over them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# ============================================================================
# Extraction
# ============================================================================

source $::env(SPMV_FLOW)/pnr/core_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SPMV_SDC)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Each corner reads the SPEF itself, or the fast corner keeps the slow
# corner's annotation.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# ============================================================================
# Reports
# ============================================================================

set stage 6_final
source $::env(SPMV_FLOW)/pnr/core_clock_report.tcl
source $::env(SPMV_FLOW)/pnr/core_timing_report.tcl
