# ============================================================================
# core_report.tcl
# Placed top timing, region utilization and channels
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports

proc area_of {box} {
  global dbu
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

# ============================================================================
# Areas
# ============================================================================

set lanes {}
set banks {}
set cell_area 0.0
set tap_area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getName] eq "spmv_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend banks $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set lane_area 0.0
foreach lane $lanes {
  set lane_area [expr {$lane_area + [area_of [$lane getBBox]]}]
}
set bank_area 0.0
foreach bank $banks {
  set bank_area [expr {$bank_area + [area_of [$bank getBBox]]}]
}
set die [$block getDieArea]
set die_area [area_of $die]
set region_area [expr {$die_area - $lane_area}]
set region_utilization [expr {($cell_area + $bank_area) / $region_area}]
set region_utilization_taps [expr {($cell_area + $tap_area + $bank_area) / $region_area}]

# The floorplan check counts cells, taps and banks over the core less lanes.
set core_utilization [expr {($cell_area + $tap_area + $bank_area) / ([area_of [$block getCoreArea]] - $lane_area)}]
set slvt_share [expr {[dict get $flavours SL] / double($cells)}]

# ============================================================================
# Channels
# ============================================================================

set lanes [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
}}} $lanes]
set channels {}
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set north [[lindex $lanes [expr {$index - 1}]] getBBox]
  set south [[lindex $lanes $index] getBBox]
  lappend channels [expr {([$north yMin] - [$south yMax]) / double($dbu)}]
}
set bank_west [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]]
set bank_east [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]
set lane_east [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] xMax}]]
set bank_channel [expr {($bank_west - $lane_east) / double($dbu)}]
set band_logic [expr {([$die xMax] - $bank_east) / double($dbu)}]

# ============================================================================
# Timing
# ============================================================================

set wns [expr {[worst_slack -max] / 1000.0}]
set tns [expr {[total_negative_slack -max] / 1000.0}]

set report $build/reports/4_place.rpt
set unconstrained_report $build/reports/4_place.unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained_report
set handle [open $unconstrained_report]
if {![regexp {There are (\d+) unconstrained endpoints} [read $handle] -> unconstrained]} {
  set unconstrained 0
}
close $handle

report_worst_slack -max > $report
report_tns -max >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 1 >> $report

# Lane ports
set lane_cells [get_cells -filter "ref_name == spmv_lane" *]
report_checks -path_delay max -to $lane_cells -group_path_count 10 -format end >> $report
report_checks -path_delay max -from $lane_cells -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ============================================================================
# Record
# ============================================================================

set record [open $build/4_place.json w]
puts $record [format {{
  "design": "spmv_core",
  "stage": "place",
  "corner": "%s",
  "wns_ns": %.4f,
  "tns_ns": %.4f,
  "unconstrained_endpoints": %d,
  "cells": %d,
  "cell_area_um2": %.2f,
  "tap_area_um2": %.2f,
  "bank_area_um2": %.2f,
  "die_um": [%.3f, %.3f],
  "region_area_um2": %.2f,
  "region_utilization": %.4f,
  "region_utilization_with_taps": %.4f,
  "utilization": %.4f,
  "signal_layers": "%s",
  "clock_layers": "%s",
  "lane_channels_um": [%s],
  "bank_channel_um": %.3f,
  "band_east_of_banks_um": %.3f,
  "slvt_share": %.4f
}} $::env(SPMV_CORNER) $wns $tns $unconstrained $cells $cell_area $tap_area $bank_area \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] $region_area \
  $region_utilization $region_utilization_taps $core_utilization $signal_layers $clock_layers \
  [join [lmap width $channels {format %.3f $width}] ", "] $bank_channel $band_logic $slvt_share]
close $record

puts [format "placed: WNS %.3f ns, TNS %.3f ns, %d cells, region utilization %.1f%% (%.1f%% with taps)" \
  $wns $tns $cells [expr {100 * $region_utilization}] [expr {100 * $region_utilization_taps}]]
puts [format "placed: lane channels %s um, lane to bank channel %.3f um, SLVT %.1f%%" \
  [join [lmap width $channels {format %.3f $width}] " "] $bank_channel [expr {100 * $slvt_share}]]

# ============================================================================
# Picture
# ============================================================================

source $::env(SPMV_FLOW)/pnr/core_picture.tcl
