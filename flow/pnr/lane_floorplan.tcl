# ============================================================================
# lane_floorplan.tcl
# Lane outline, macros, pins, taps and scan flops
# ============================================================================

set build $::env(SPMV_BUILD)
source $::env(SPMV_FLOW)/pnr/libraries.tcl

read_verilog $build/1_synth.v
link_design spmv_lane
read_sdc $::env(SPMV_FLOW)/sdc/spmv_lane.func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ============================================================================
# Scan flops
# ============================================================================

source $::env(SPMV_FLOW)/pnr/scan_swap.tcl

# ============================================================================
# Threshold flavours
# ============================================================================

source $::env(SPMV_FLOW)/pnr/vt_balance.tcl

# ============================================================================
# Outline
# ============================================================================

# The height is 220 rows and two rows of margin at each edge (60.48 um), so
# four lanes and three 6 um channels make the die's height of about 260 um.
# The width follows from the area of the scan netlist and the macros at 54%
# utilization, on a grid of 8 sites (0.432 um).
set row_height  0.27
set core_margin 0.54
set core_height [expr {220 * $row_height}]
set utilization 0.54

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
if {[info exists ::env(SPMV_LANE_WIDTH)]} {
  set core_width [expr {$::env(SPMV_LANE_WIDTH) - 2 * $core_margin}]
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]

# ============================================================================
# Macros
# ============================================================================

# The macros stand upright in one row along the north edge, because a
# 42 um macro leaves no room for a second row in 60 um. Every pin edge faces
# a logic channel (R0 puts the pins west, MY east):
#   nz bank 0 (MY) | walk channel | nz bank 1 (R0) | column table (MY) |
#   lookup, hazard and FMA | sum bank (R0) | port registers and queue
# The nonzero banks face each other across the walk that alternates between
# them. The column table and the sum bank face each other across the FMA,
# which reads the sum bank and is fed by the walk. The east region keeps the
# port registers beside the east pins.
set walk_channel 14.0
set back_gap     4.0
set east_region  26.0

proc macro_of {block wrapper} {
  set inst [$block findInst $wrapper/u_macro]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "lane_floorplan: no macro $wrapper/u_macro"
  }
  return $inst
}

proc place_upright {inst x orientation} {
  global dbu core_uy
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {floor(($core_uy - $height) / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [expr {$x + [$master getWidth] / double($dbu)}]
}

set nz_bank0  [macro_of $block u_nz_bank0]
set nz_bank1  [macro_of $block u_nz_bank1]
set col_table [macro_of $block u_col_table]
set sum_bank  [macro_of $block u_sum_bank]

set x [place_upright $nz_bank0 $core_lx MY]
set x [place_upright $nz_bank1 [expr {$x + $walk_channel}] R0]
set x [place_upright $col_table [expr {$x + $back_gap}] MY]
set main_lx $x

set sum_width [expr {[[$sum_bank getMaster] getWidth] / double($dbu)}]
set sum_x [expr {$core_ux - $east_region - $sum_width}]
if {$sum_x - $main_lx < 20.0} {
  error "lane_floorplan: the FMA channel is [expr {$sum_x - $main_lx}] um, under 20 um"
}
place_upright $sum_bank $sum_x R0

# ============================================================================
# Keep-outs and taps
# ============================================================================

# Rows are cut 2 um around every macro, so no cell lands in the keep-out and
# the gap behind two macros stays empty.
set macro_halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Scan pins take the west edge under the nonzero bank, where the die's own
# west pins reach them. Every other pin is on the east edge facing the top's
# band, grouped by interface from north to south, with clk at mid-height.
proc place_edge {names edge y_low y_high} {
  global die_width
  set count [llength $names]
  set pitch [expr {($y_high - $y_low) / $count}]
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set index 0
  foreach name $names {
    set y [expr {$y_high - ($index + 0.5) * $pitch}]
    set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set east_north [concat elem_valid [bus elem_data 48] elem_credit \
  vec_valid [bus vec_op 3] [bus vec_flags 3] vec_last [bus vec_row 8] \
  [bus vec_scalar 32] wake rst_n busy]
set east_south [concat [bus vec_a 32] [bus vec_b 32] \
  res_valid [bus res_data 32] dot_valid [bus dot_data 32]]
place_edge [concat $east_north clk $east_south] east 1.0 [expr {$die_height - 1.0}]

set nz_bottom [expr {[[$nz_bank0 getBBox] yMin] / double($dbu)}]
set west_pins [concat scan_en [bus scan_in 4] [bus scan_out 4]]
place_edge $west_pins west 1.0 [expr {$nz_bottom - $macro_halo}]

# Every port must be placed by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "lane_floorplan: port [$bterm getName] has no place"
  }
}

write_db $build/2_floorplan.odb
