# ============================================================================
# libraries.tcl
# Technology, cell and macro views of one corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(SPMV_CORNER)

# ============================================================================
# Physical views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SPMV_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach block_lef [expr {[info exists ::env(SPMV_BLOCK_LEFS)] ? $::env(SPMV_BLOCK_LEFS) : {}}] {
  read_lef $block_lef
}

# ============================================================================
# Timing views
# ============================================================================

# Cell libraries first, so the session's units are ps and fF.
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAM views are typical only and serve every corner, with the SDC's
# wider derate on them.
foreach macro $::env(SPMV_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block_lib [expr {[info exists ::env(SPMV_BLOCK_LIBS)] ? $::env(SPMV_BLOCK_LIBS) : {}}] {
  read_liberty $block_lib
}
