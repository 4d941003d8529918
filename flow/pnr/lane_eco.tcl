# ============================================================================
# lane_eco.tcl
# Timing repair on the routed lane from extracted parasitics
# ============================================================================

set build  $::env(SPMV_BUILD)
set design $::env(SPMV_DESIGN)
source $::env(SPMV_FLOW)/pnr/lane_corners.tcl
read_db $build/6_route.odb

# The routing stage extracted the lane after writing it, with the same
# rules as sign-off. The parasitics come before the SDC, which picks its
# reference register by the arrivals it sees, as sign-off reads them.
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SPMV_FLOW)/sdc/$design.func.sdc
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# ============================================================================
# Settings
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set top_layer $::env(SPMV_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Every pin of a net with the place and cell of its instance
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# ============================================================================
# Timing on the routed lane
# ============================================================================

# A round runs on any setup, slew or capacitance miss, or on hold under
# 5 ps beyond the SDC's uncertainty at SS or FF, the margin of the earlier
# stages. It aims 10 ps above zero setup, because the rerouted nets came
# out 3 ps worse than the repair's estimate of them.
set hold_margin  5.0
set setup_margin 10.0
set stage 6_eco_start
source $::env(SPMV_FLOW)/pnr/lane_report.tcl

set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin ||
  [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]

# ============================================================================
# Repair round
# ============================================================================

if {$misses} {
  global_route -start_incremental
  set before [net_pins $block]

  repair_design -slew_margin 20
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
  check_placement -verbose

  # Nets whose pins were added, removed, moved or resized lose their
  # wires, so the router connects them again from new guides.
  set after [net_pins $block]
  set rerouted 0
  dict for {name entries} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "lane_eco: $rerouted nets rerouted"

  global_route -end_incremental -congestion_report_file $build/reports/6_eco.congestion.rpt
  detailed_route \
    -output_drc $build/reports/6_eco.drc.rpt \
    -verbose 1
  check_antennas -report_file $build/reports/6_eco.antenna.rpt
}

write_db $build/6_eco.odb
write_def $build/6_eco.def

# ============================================================================
# Reports
# ============================================================================

# Extraction drops the router's patches, so it runs after the database is
# written. The kit's rules hold no via resistance, so the cuts take the
# platform's values first.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_eco.spef
}

set stage 6_eco
source $::env(SPMV_FLOW)/pnr/lane_report.tcl
