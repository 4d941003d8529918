# ============================================================================
# core_pdn.tcl
# Top power grid from M1 rails to the M9 bump mesh
# ============================================================================

set build $::env(SPMV_BUILD)
source $::env(SPMV_FLOW)/pnr/libraries.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# ============================================================================
# Bump array
# ============================================================================

# VDD and VSS bumps alternate on a 50 um square pitch. The array is centred
# on the outline that revision B leaves, so the same bumps serve both
# revisions and none lies over the strip.
set bump_pitch 50.0
set bump_pad   16.0
set revision_b_width [expr {0.96 * $die_width}]
set columns [expr {int(floor(($revision_b_width - $bump_pad) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {round(100 * ($revision_b_width - ($columns - 1) * $bump_pitch) / 2.0) / 100.0}]
set bump_y0 [expr {round(100 * ($die_height - ($rows - 1) * $bump_pitch) / 2.0) / 100.0}]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M1 and M2 rails, M5 and M6 straps as in the lanes, then M7 over the whole
# die, which lands on the lanes' M6 supply pins. M8 and M9 form the mesh
# under the bumps, each pitch a fifth of the bump pitch with one VDD and one
# VSS strap 5 um apart centred on every bump column and row. An offset
# places the first strap's centre, counted from the core's corner.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

set mesh_pitch [expr {$bump_pitch / 5.0}]
set mesh_width 1.6
set mesh_spacing [expr {5.0 - $mesh_width}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m8_offset [expr {fmod($bump_y0 + 2.5 - $core_y0, $mesh_pitch)}]
set m9_offset [expr {fmod($bump_x0 + 2.5 - $core_x0, $mesh_pitch)}]
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary

# Above M5 pdngen packs via cuts closer than the deck allows, so the cut
# pitch is set for each pair: V6 and V7 need 0.078 um, V8 0.114 um.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Lane and bank grids
# ============================================================================

proc masters_of {names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $names && $name ni $found} {
      lappend found $name
    }
  }
  return $found
}

# The lanes' supply pins are their M6 straps, met by the M7 straps above.
define_pdn_grid -name lane_grid -voltage_domains CORE -macro \
  -cells [masters_of spmv_lane] -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lane_grid -layers {M6 M7} -cut_pitch 0.078

# The banks' supply pins are M4 rails across the macro, met by M5.
define_pdn_grid -name bank_grid -voltage_domains CORE -macro \
  -cells [masters_of fakeram_256x128] -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank_grid -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Bump feed points
# ============================================================================

# Each bump feeds the mesh through the M9 straps of its net under its pad,
# at three points along each strap. The list is written for the sign-off
# configuration's power.sources.
proc strap_centres {net x_low x_high} {
  global dbu
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$x >= $x_low && $x <= $x_high} {
        lappend centres $x
      }
    }
  }
  return [lsort -real -unique $centres]
}

set sources [dict create VDD {} VSS {}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net $x $y]
    set straps [strap_centres $net [expr {$x - $bump_pad / 2.0}] [expr {$x + $bump_pad / 2.0}]]
    if {[llength $straps] == 0} {
      error "core_pdn: no M9 $net strap under the bump at ($x, $y)"
    }
    foreach strap $straps {
      foreach offset {-6.0 0.0 6.0} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
  }
}

# A copy is committed as signoff/spmv_core.power.toml, and sign-off holds it
# to this file ([[rebuilt]]).
set record [open $build/power_sources.toml w]
puts $record "# Bump feed points of the top, generated by flow/pnr/core_pdn.tcl"
puts $record "\[power\]"
foreach net {VDD VSS} {
  puts $record "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $record

set record [open $build/bumps.csv w]
puts $record "net,x_um,y_um"
foreach bump $bumps {
  puts $record [join $bump ,]
}
close $record
puts [format "pdn: %d x %d bumps from (%.2f, %.2f) um, %d VDD and %d VSS feed points" \
  $columns $rows $bump_x0 $bump_y0 [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

write_db $build/3_pdn.odb
