# ============================================================================
# views.tcl
# Abstract LEF and one corner's timing model of a block
# ============================================================================

set build  $::env(SPMV_BUILD)
set design $::env(SPMV_DESIGN)
set source $::env(SPMV_VIEW_SOURCE)
source $::env(SPMV_FLOW)/pnr/libraries.tcl
read_db $build/$source.odb

# A placed lane has estimated wires and ideal clocks. A routed one is
# extracted with the platform's rules, the cuts at the platform's
# resistances, as sign-off extracts it.
file mkdir $build/views
if {$source eq "4_place"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/views/${design}_$corner.spef
  read_spef $build/views/${design}_$corner.spef
}

# The view is written from the functional SDC without its driving cell,
# because write_timing_model would fold the driver into every arc. The
# uncertainty and derates are left to the top, which applies its own.
set ::sdc_no_driver 1
set ::clock_tree_built [expr {$source ne "4_place"}]
read_sdc $::env(SPMV_FLOW)/sdc/$design.func.sdc
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# The abstract needs no corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
