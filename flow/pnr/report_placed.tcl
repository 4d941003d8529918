# ============================================================================
# report_placed.tcl
# Placed timing, area and settings record
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports

# ============================================================================
# Area and flavours
# ============================================================================

# Taps count in the area but not among the cells, as sign-off counts them.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavour_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
  }
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {[dict get $flavour_count SL] / double($cells)}]

# ============================================================================
# Timing
# ============================================================================

set wns [expr {[worst_slack -max] / 1000.0}]
set tns [expr {[total_negative_slack -max] / 1000.0}]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

set report $build/reports/$stage.rpt
check_setup -verbose -unconstrained_endpoints > $build/reports/$stage.unconstrained.rpt
set channel [open $build/reports/$stage.unconstrained.rpt]
set unconstrained [regexp -all -line {^\s*\S} [read $channel]]
close $channel

report_worst_slack -max > $report
report_tns -max >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {cap slew fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set record [open $build/$stage.json w]
puts $record [format {{
  "design": "%s",
  "stage": "%s",
  "corner": "%s",
  "wns_ns": %.4f,
  "tns_ns": %.4f,
  "unconstrained_endpoints": %d,
  "max_slew_violations": %d,
  "max_capacitance_violations": %d,
  "cells": %d,
  "cell_area_um2": %.2f,
  "macro_area_um2": %.2f,
  "core_area_um2": %.2f,
  "utilization": %.4f,
  "slvt_share": %.4f,
  "signal_layers": "M2-%s",
  "clock_layers": "M4-%s"
}} $design $stage $corner $wns $tns $unconstrained $slew_violations $capacitance_violations $cells \
  $cell_area $macro_area $core_area $utilization $slvt_share $top_layer $top_layer]
close $record

puts [format "placed: WNS %.3f ns, TNS %.3f ns, %d cells, utilization %.1f%%, SLVT %.1f%%, %d slew and %d capacitance violations" \
  $wns $tns $cells [expr {100 * $utilization}] [expr {100 * $slvt_share}] $slew_violations $capacitance_violations]
