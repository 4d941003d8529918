# ============================================================================
# core_groute.tcl
# Top global route and repair on routed parasitics
# ============================================================================

set build $::env(SPMV_BUILD)
read_db $build/4_cts.odb
source $::env(SPMV_FLOW)/pnr/core_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SPMV_SDC)
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Settings
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set setup_margin 5
set hold_margin  10

proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_grt.congestion.rpt \
  -verbose
estimate_parasitics -global_routing
puts [format "groute: before repair WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
  [expr {[worst_slack -max] / 1000.0}] [expr {[total_negative_slack -max] / 1000.0}] \
  [expr {[worst_slack -min] / 1000.0}]]

# ============================================================================
# Repair
# ============================================================================

# Sign-off's extraction gives long nets more load than the estimate, so
# slew and capacitance are repaired with a margin.
repair_design -slew_margin 20 -cap_margin 20
reroute_moved

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
reroute_moved

# The delay cells are freed for hold alone, as in the tree stage.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
reroute_moved

check_placement
global_connect
write_db $build/5_1_grt.odb

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports scan_en]
set stage 5_1_grt
source $::env(SPMV_FLOW)/pnr/core_timing_report.tcl
