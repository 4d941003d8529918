# ============================================================================
# lane_pdn.tcl
# Lane power grid from M1 rails to M6 supply pins
# ============================================================================

set build $::env(SPMV_BUILD)
source $::env(SPMV_FLOW)/pnr/libraries.tcl
read_db $build/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Cell grid
# ============================================================================

# Rails on M1 and M2 under every row, M5 straps up and M6 straps across.
# The M6 straps reach the lane's edges and are its supply pins, which the
# top meets with M7 wherever its own straps cross the lane.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary

add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
add_pdn_connect -grid lane_grid -layers {M5 M6}

# ============================================================================
# Macro grid
# ============================================================================

# The SRAMs' supply pins are M4 rails across the whole macro, which the M5
# straps cross. The macros stand upright only, so just those orientations.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells [lsort -unique $macro_masters] -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
