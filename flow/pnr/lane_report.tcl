# ============================================================================
# lane_report.tcl
# Stage timing, area and clock record
# ============================================================================

# Sourced at the end of a stage with $build, $design and $stage set, once
# the parasitics of the stage are estimated or read.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports

# ============================================================================
# Area
# ============================================================================

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {$slvt_cells / double($cells)}]

# ============================================================================
# Timing at each corner
# ============================================================================

set report $build/reports/$stage.rpt
set channel [open $report w]
close $channel

set figures {}
foreach corner {SS FF} {
  dict set figures setup_$corner [worst_slack -max -corner $corner]
  dict set figures hold_$corner  [worst_slack -min -corner $corner]
  dict set figures tns_$corner   [total_negative_slack -max -corner $corner]
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay max -corner $corner -fields {cap slew fanout} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -fields {cap slew fanout} -digits 1 >> $report
}
set hold_endpoints [sta::endpoint_violation_count min]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# ============================================================================
# Clock arrivals
# ============================================================================

# Registers whose clock does not pass the root gate are the port registers.
proc ungated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[ungated_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}
set port_registers [lsort -unique [ungated_registers [[$block findBTerm clk] getNet]]]

set clock_report $build/reports/$stage.clock.rpt
set channel [open $clock_report w]
set bar [expr {max(0.05 * 1176.0, 30.0)}]
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach corner {SS FF} {
  set all {}
  set ports {}
  set gated {}
  dict for {pin corners} $arrivals {
    set time [expr {1e12 * [dict get $corners $corner]}]
    lappend all $time
    if {[[sta::sta_to_db_inst [$pin instance]] getName] in $port_registers} {
      lappend ports [list $time [sta::get_full_name $pin]]
    } else {
      lappend gated $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set ports [lsort -real -index 0 $ports]
  set early [lindex $ports 0]
  set late [lindex $ports end]
  set offset [expr {max($mean - [lindex $early 0], [lindex $late 0] - $mean)}]
  dict set figures port_skew_$corner $offset
  puts $channel [format "%s  mean %6.1f ps over %d registers, gated %6.1f to %6.1f ps" \
    $corner $mean [llength $all] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]
  puts $channel [format "%s  %d port registers %6.1f to %6.1f ps, %5.1f ps from the mean (bar %.1f ps)" \
    $corner [llength $ports] [lindex $early 0] [lindex $late 0] $offset $bar]
  puts $channel [format "%s  earliest %s, latest %s" $corner [lindex $early 1] [lindex $late 1]]
  foreach pin [get_pins -quiet {*/u_macro/clk */u_macro/rclk */u_macro/wclk}] {
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    puts $channel [format "%s  SRAM clock %-28s %6.1f ps" $corner [get_full_name $pin] \
      [expr {1e12 * [dict get $times $corner]}]]
  }
}
close $channel

# ============================================================================
# Record
# ============================================================================

set record [open $build/$stage.json w]
puts $record [format {{
  "design": "%s",
  "stage": "%s",
  "setup_wns_ss_ns": %.4f,
  "setup_wns_ff_ns": %.4f,
  "setup_tns_ss_ns": %.4f,
  "hold_wns_ss_ns": %.4f,
  "hold_wns_ff_ns": %.4f,
  "hold_endpoints_failing": %d,
  "port_skew_ss_ns": %.4f,
  "port_skew_ff_ns": %.4f,
  "max_slew_violations": %d,
  "max_capacitance_violations": %d,
  "cells": %d,
  "cell_area_um2": %.2f,
  "macro_area_um2": %.2f,
  "utilization": %.4f,
  "slvt_share": %.4f
}} $design $stage \
  [expr {[dict get $figures setup_SS] / 1000.0}] [expr {[dict get $figures setup_FF] / 1000.0}] \
  [expr {[dict get $figures tns_SS] / 1000.0}] \
  [expr {[dict get $figures hold_SS] / 1000.0}] [expr {[dict get $figures hold_FF] / 1000.0}] \
  $hold_endpoints \
  [expr {[dict get $figures port_skew_SS] / 1000.0}] [expr {[dict get $figures port_skew_FF] / 1000.0}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  $cells $cell_area $macro_area $utilization $slvt_share]
close $record

puts [format "%s: setup %.1f ps (SS) %.1f ps (FF), hold %.1f ps (SS) %.1f ps (FF), %d hold endpoints, port skew %.1f / %.1f ps, %d cells, utilization %.1f%%, SLVT %.1f%%" \
  $stage [dict get $figures setup_SS] [dict get $figures setup_FF] [dict get $figures hold_SS] \
  [dict get $figures hold_FF] $hold_endpoints [dict get $figures port_skew_SS] [dict get $figures port_skew_FF] \
  $cells [expr {100 * $utilization}] [expr {100 * $slvt_share}]]
