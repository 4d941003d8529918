# ============================================================================
# core_place.tcl
# Top placement, repair and detailed placement
# ============================================================================

set build $::env(SPMV_BUILD)
source $::env(SPMV_FLOW)/pnr/libraries.tcl
read_db $build/3_pdn.odb
read_sdc $::env(SPMV_SDC)

# The functional constraints hold scan_en at 0, and the resizer leaves a
# constant net alone, which left one buffer driving every scan enable. The
# enable is freed here so that repair builds its tree.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Settings
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's bans, the scan flops and clock gates that the netlist
# already holds, and DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density 0.60
source $::env(SPMV_FLOW)/pnr/core_scan_stitch.tcl
estimate_parasitics -placement
write_db $build/4_1_global_place.odb

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
write_db $build/4_2_repair.odb

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
write_db $build/4_place.odb
write_def $build/4_place.def

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports scan_en]

source $::env(SPMV_FLOW)/pnr/core_report.tcl
