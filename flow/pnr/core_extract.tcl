# ============================================================================
# core_extract.tcl
# Extraction of the routed top and its timing views
# ============================================================================

source $::env(SPMV_FLOW)/pnr/core_corners.tcl

# Extraction drops the router's patches, so a stage writes its database
# first. The kit's rules hold no via resistance, so the cuts take the
# platform's values, as sign-off extracts them. Each corner reads the SPEF
# itself, or the fast corner keeps the slow corner's annotation. The SDC
# comes after the parasitics, since it picks its reference registers by the
# arrivals it sees.
proc extract_top {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_top_parasitics $spef
}

proc read_top_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SPMV_SDC)
}
