# ============================================================================
# lane_corners.tcl
# Slow and fast timing views for repair
# ============================================================================

# Repair after the tree sees both corners at once, setup binding at SS and
# hold at FF. The SRAM views are typical only and serve both corners, with
# the SDC's wider derate on them.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

suppress_message STA 1212
define_corners SS FF

foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::env(SPMV_MACROS) {
    read_liberty -corner $corner $nldm/$macro.lib
  }
}
