# ============================================================================
# core_cts_repair.tcl
# Constraints on the built tree, setup and hold repair
# ============================================================================

set build $::env(SPMV_BUILD)
read_db $build/4_1_cts.odb
source $::env(SPMV_FLOW)/pnr/core_corners.tcl

# The port delays count from the mean register arrival, which exists only
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SPMV_SDC)
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Settings
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set setup_margin 10
set hold_margin  10

estimate_parasitics -placement
set stage 4_1_cts
source $::env(SPMV_FLOW)/pnr/core_clock_report.tcl

# ============================================================================
# Repair
# ============================================================================

# Sign-off's extraction gives long nets more load than the estimate, so
# slew and capacitance are repaired with a margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The delay cells, which the platform bars with every *xp* cell, hold a
# path for far less area than buffers, so they are freed for hold alone.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

write_db $build/4_cts.odb

# ============================================================================
# Reports
# ============================================================================

set stage 4_cts
set_case_analysis 0 [get_ports scan_en]
source $::env(SPMV_FLOW)/pnr/core_clock_report.tcl
source $::env(SPMV_FLOW)/pnr/core_timing_report.tcl
