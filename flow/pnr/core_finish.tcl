# ============================================================================
# core_finish.tcl
# Fill, final database, extraction and sign-off figures
# ============================================================================

set build $::env(SPMV_BUILD)
read_db $build/6_eco.odb

# ============================================================================
# Fill
# ============================================================================

# Plain fillers of each flavour, since a gap takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to the
# wires over them.
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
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

source $::env(SPMV_FLOW)/pnr/core_extract.tcl
extract_top $build/6_final.spef

# ============================================================================
# Reports
# ============================================================================

set stage 6_final
source $::env(SPMV_FLOW)/pnr/core_clock_report.tcl
source $::env(SPMV_FLOW)/pnr/core_timing_report.tcl
