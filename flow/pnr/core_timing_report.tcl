# ============================================================================
# core_timing_report.tcl
# Slack by corner, area and cell count of a stage
# ============================================================================

file mkdir $build/reports
set report $build/reports/$stage.rpt
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ============================================================================
# Slack
# ============================================================================

set figures [dict create]
foreach corner {slow fast} {
  dict set figures setup_$corner [expr {[worst_slack -max -corner $corner] / 1000.0}]
  dict set figures tns_$corner   [expr {[total_negative_slack -max -corner $corner] / 1000.0}]
  dict set figures hold_$corner  [expr {[worst_slack -min -corner $corner] / 1000.0}]
  dict set figures hold_tns_$corner [expr {[total_negative_slack -min -corner $corner] / 1000.0}]
}

set handle [open $report w]
foreach key [dict keys $figures] {
  puts $handle [format "%-16s %9.4f ns" $key [dict get $figures $key]]
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {cap slew fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 2 -fields {cap slew fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ============================================================================
# Area
# ============================================================================

set cells 0
set cell_area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}

set record [open $build/$stage.json w]
puts $record "{\n  \"design\": \"spmv_core\",\n  \"stage\": \"$stage\","
foreach key [dict keys $figures] {
  puts $record [format "  \"%s_ns\": %.4f," $key [dict get $figures $key]]
}
puts $record [format "  \"cells\": %d,\n  \"buffers\": %d,\n  \"cell_area_um2\": %.2f\n}" $cells $buffers $cell_area]
close $record

puts [format "%s: setup %.3f ns (TNS %.3f) slow, %.3f ns fast; hold %.3f ns slow, %.3f ns (TNS %.3f) fast" \
  $stage [dict get $figures setup_slow] [dict get $figures tns_slow] [dict get $figures setup_fast] \
  [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures hold_tns_fast]]
puts [format "%s: %d cells (%d buffers), %.1f um2" $stage $cells $buffers $cell_area]
