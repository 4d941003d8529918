# ============================================================================
# ci_place.tcl
# Gated global placement for continuous integration
# ============================================================================

set build  $::env(SPMV_BUILD)
set design $::env(SPMV_DESIGN)
source $::env(SPMV_FLOW)/pnr/libraries.tcl
read_db $build/3_pdn.odb
read_sdc $::env(SPMV_FLOW)/sdc/$design.func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# ============================================================================
# Macros
# ============================================================================

# A macro is legal when it is fixed, upright, inside the core, on the
# placement grid and clear of every other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend faults "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % 54 != 0} {
    lappend faults "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

# Every instance's supply pins must be on VDD or VSS, and each grid must be
# whole.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply grid $net: $message"
  }
}

# ============================================================================
# Verdict before placement
# ============================================================================

if {[llength $faults]} {
  foreach fault $faults {
    puts "CI FAULT: $fault"
  }
  error "ci: [llength $faults] faults before placement"
}

# ============================================================================
# Placement
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set top_layer $::env(SPMV_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

global_placement -routability_driven -density 0.60
source $::env(SPMV_FLOW)/pnr/scan_stitch.tcl
detailed_placement
check_placement
estimate_parasitics -placement

file mkdir $build/ci
write_db $build/ci/4_global_place.odb
write_def $build/ci/4_global_place.def

set build $build/ci
set stage 4_global_place
source $::env(SPMV_FLOW)/pnr/report_placed.tcl
