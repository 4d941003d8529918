# ============================================================================
# lane_cts.tcl
# Lane clock tree and timing repair after it
# ============================================================================

set build  $::env(SPMV_BUILD)
set design $::env(SPMV_DESIGN)
set sdc    $::env(SPMV_FLOW)/sdc/$design.func.sdc
source $::env(SPMV_FLOW)/pnr/lane_corners.tcl
read_db $build/4_place.odb
read_sdc $sdc

# The flow leaves scan_en free, so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ============================================================================
# Settings
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set top_layer $::env(SPMV_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ============================================================================
# Root clock gate
# ============================================================================

# The root gate stands just inside clk, so the lane's whole tree hangs below
# the pin. It drives the gated trunk across the lane, so the x1 cell of the
# wrapper is sized up to x4 of the same flavour.
set root_gate [$block findInst u_root_gate/u_cell]
if {$root_gate eq "NULL"} {
  error "lane_cts: no root clock gate u_root_gate/u_cell"
}
$root_gate swapMaster [$db findMaster ICGx4_ASAP7_75t_R]

set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set core [$block getCoreArea]
set gate_x [expr {[$core xMax] - [[$root_gate getMaster] getWidth] - $dbu}]
$root_gate setLocation $gate_x [expr {$clock_y - [[$root_gate getMaster] getHeight] / 2}]
$root_gate setPlacementStatus PLACED
detailed_placement
$root_gate setPlacementStatus FIRM

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers around them. Their clock pins are taken off
# for the build and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" &&
        [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net
# one level above the nearest leaf of the gated tree. The SRAM clock then
# arrives near the registers' mean and ahead of the registers that feed its
# inputs, which eases its 50 ps hold. Its read and write paths have hundreds
# of ps of setup to spare.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_gated_clk [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "lane_cts: the gated tree has no leaf buffers"
}

set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set leaf_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $leaf_distance < $distance} {
      set nearest $leaf
      set distance $leaf_distance
    }
  }
  set leaf_driver [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x) - 2 * $dbu}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "lane_cts: %s/%s on %s, beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$feed getName] [$nearest getName]]
  incr index
}
detailed_placement

# ============================================================================
# Propagated clocks
# ============================================================================

# The port budgets count from the registers' mean arrival, so the SDC is
# read again now that the tree exists. The wires are estimated first,
# because the SDC picks its reference register by the arrivals it sees.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

set stage 5_1_tree
source $::env(SPMV_FLOW)/pnr/lane_report.tcl

# ============================================================================
# Repair
# ============================================================================

# Hold is repaired at SS and FF with 5 ps beyond the SDC's 8 ps, because
# flat timing at the top reads hold inside a block a few ps worse. The HB
# delay cells, barred with every *xp* cell until now, serve hold only.
repair_timing -setup -repair_tns 100 -verbose

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/5_cts.odb

# ============================================================================
# Reports
# ============================================================================

set stage 5_cts
source $::env(SPMV_FLOW)/pnr/lane_report.tcl
report_cts -out_file $build/reports/5_cts.cts.rpt
