# ============================================================================
# core_route.tcl
# Top detailed route and extraction
# ============================================================================

set build $::env(SPMV_BUILD)
read_db $build/5_1_grt.odb

# ============================================================================
# Detailed route
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build/reports/5_2_route.drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $build/reports/5_2_route.antenna.rpt
if {![design_is_routed]} {
  error "core_route: the design has unrouted nets"
}

write_db $build/5_2_route.odb

# ============================================================================
# Extraction
# ============================================================================

source $::env(SPMV_FLOW)/pnr/core_extract.tcl
extract_top $build/5_2_route.spef

set stage 5_2_route
source $::env(SPMV_FLOW)/pnr/core_clock_report.tcl
source $::env(SPMV_FLOW)/pnr/core_timing_report.tcl
