# ============================================================================
# write_netlist.tcl
# Verilog netlist of a placed or routed database
# ============================================================================

read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
