# ============================================================================
# views.tcl
# Abstract LEF and one corner's timing model of a block
# ============================================================================

set build  $::env(SPMV_BUILD)
set design $::env(SPMV_DESIGN)
set source $::env(SPMV_VIEW_SOURCE)
source $::env(SPMV_FLOW)/pnr/libraries.tcl
read_db $build/$source.odb

# The view is written from the functional SDC without its driving cell,
# because write_timing_model would fold the driver into every arc. The
# uncertainty and derates are left to the top, which applies its own.
set ::sdc_no_driver 1
read_sdc $::env(SPMV_FLOW)/sdc/$design.func.sdc
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# The abstract needs no corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
