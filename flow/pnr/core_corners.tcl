# ============================================================================
# core_corners.tcl
# Slow and fast timing views of the top
# ============================================================================

# The stages from the clock tree on repair setup and hold together, so the
# slow and fast views are loaded side by side. A stage that names one corner
# in core_corners (slow, typical or fast) gets that view alone. The physical
# views come with the database.
set platform $::env(FLOW_HOME)/platforms/asap7
set lane_views [dict create slow $::env(SPMV_LANE_SLOW) typical $::env(SPMV_LANE_TYPICAL) \
  fast $::env(SPMV_LANE_FAST)]
if {![info exists core_corners]} {
  set core_corners {slow fast}
}
set kits [dict create slow SS typical TT fast FF]

if {[llength $core_corners] > 1} {
  define_corners {*}$core_corners
}

foreach corner $core_corners {
  set kit [dict get $kits $corner]
  set scene [expr {[llength $core_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }

  # The vector bank view is typical only and serves both corners, with the
  # SDC's wider derate on it.
  read_liberty {*}$scene $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$scene [dict get $lane_views $corner]
}
