# ============================================================================
# place.tcl
# Global placement, repair and detailed placement
# ============================================================================

set build  $::env(SPMV_BUILD)
set design $::env(SPMV_DESIGN)
source $::env(SPMV_FLOW)/pnr/libraries.tcl
read_db $build/3_pdn.odb
read_sdc $::env(SPMV_FLOW)/sdc/$design.func.sdc

# The flow leaves scan_en free, so that repair_design buffers its net and the
# shift paths are timed too; each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Settings
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set top_layer $::env(SPMV_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The platform's bans, and DFFHQx4, which has no scan twin. Every *xp* cell
# stays out, the HB delay cells too, until hold is repaired after the tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port gets a buffer. buffer_ports leaves out scan_en, which
# also reaches the clock gate, so it gets its own.
buffer_ports -inputs -outputs
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$scan_enable getName]] -buffer_name scan_en_buffer

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density 0.60
source $::env(SPMV_FLOW)/pnr/scan_stitch.tcl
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
write_verilog $build/4_place.v

# ============================================================================
# Reports
# ============================================================================

# Reports are in functional mode.
set_case_analysis 0 [get_ports scan_en]
set stage 4_place
source $::env(SPMV_FLOW)/pnr/report_placed.tcl
