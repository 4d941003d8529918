# ============================================================================
# estimate_parasitics.tcl
# Placement parasitics of a database as SPEF
# ============================================================================

# The placed stage has no extraction, so the checks that read SPEF take the
# placer's wire estimate instead. Its figures are estimates.
source $::env(SPMV_FLOW)/pnr/libraries.tcl
read_db $::env(CHECK_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
