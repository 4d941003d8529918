# ============================================================================
# lane_route.tcl
# Global routing, repair, detailed routing
# ============================================================================

set build  $::env(SPMV_BUILD)
set design $::env(SPMV_DESIGN)
source $::env(SPMV_FLOW)/pnr/lane_corners.tcl
read_db $build/5_cts.odb

# ============================================================================
# Settings
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# The SDC picks its reference register by the arrivals it sees, so the
# wires are estimated before it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SPMV_FLOW)/sdc/$design.func.sdc
unset_case_analysis [get_ports scan_en]

set top_layer $::env(SPMV_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# ============================================================================
# Global route
# ============================================================================

pin_access
global_route -congestion_report_file $build/reports/6_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing

set stage 6_1_global_route
source $::env(SPMV_FLOW)/pnr/lane_report.tcl

# ============================================================================
# Repair on routed parasitics
# ============================================================================

# Slew is repaired to 80% of the Liberty limit. The scan enable tree came
# within 3% of it at sign-off, which extracts the wires afresh.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_2_repair.congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

set stage 6_2_repair
source $::env(SPMV_FLOW)/pnr/lane_report.tcl
write_db $build/6_2_repair.odb

# ============================================================================
# Antennas
# ============================================================================

# The kit's LEFs give no antenna ratios and no diode cell, so there is
# nothing to repair. The check stays, so a rule that appears is seen.
check_antennas -report_file $build/reports/6_2_repair.antenna.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -output_drc $build/reports/6_route.drc.rpt \
  -verbose 1
check_antennas -report_file $build/reports/6_route.antenna.rpt

write_db $build/6_route.odb
write_def $build/6_route.def

# ============================================================================
# Reports
# ============================================================================

# Extraction drops the router's patches, so it runs after the database is
# written. The kit's rules hold no via resistance, so the cuts take the
# platform's values first.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}

set stage 6_route
source $::env(SPMV_FLOW)/pnr/lane_report.tcl
