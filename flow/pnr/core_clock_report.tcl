# ============================================================================
# core_clock_report.tcl
# Clock latency, port-register skew and lane port slack
# ============================================================================

file mkdir $build/reports
set report [open $build/reports/$stage.clock.rpt w]

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# ============================================================================
# Register latency by clock and corner
# ============================================================================

set means [dict create]
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  set by_corner [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend by_corner $corner $time
    }
  }
  dict for {corner times} $by_corner {
    set mean [dict get $corner_means $corner]
    dict set means $clock $corner $mean
    puts $report [format "latency %-8s %-5s registers %5d  min %7s  mean %7s  max %7s ps" $clock $corner \
      [llength $times] [picoseconds [tcl::mathfunc::min {*}$times]] [picoseconds $mean] \
      [picoseconds [tcl::mathfunc::max {*}$times]]]
  }
}

# ============================================================================
# Port registers
# ============================================================================

# The registers that take an input port or drive an output port, with
# their clock arrival against their clock's mean at each corner.
proc port_registers {} {
  set registers [dict create]
  set untimed {clk ring_clk rst_n ring_rst_n scan_en}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $untimed} continue
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1]
      set side endpoint
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 64 -endpoint_path_count 1]
      set side startpoint
    }
    foreach end $ends {
      set pin [get_property $end $side]
      if {[get_property $pin is_port]} continue
      set inst [get_property $pin full_name]
      regsub {/[^/]+$} $inst {} inst
      dict lappend registers $inst $name
    }
  }
  return $registers
}

set worst [dict create]
set rows {}
dict for {inst ports} [port_registers] {
  set cell [get_cells $inst]
  if {[get_property $cell is_macro] || [string match spmv_lane [get_property $cell ref_name]]} continue
  set clock_pin [get_pins -quiet $inst/CLK]
  if {$clock_pin eq ""} continue
  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  dict for {clock corners} $arrival {
    dict for {corner time} $corners {
      set offset [expr {$time - [dict get $means $clock $corner]}]
      lappend rows [format "  %-8s %-5s %+7s ps  %-60s %s" $clock $corner [picoseconds $offset] $inst \
        [lindex [lsort -dictionary [lsort -unique $ports]] 0]]
      if {![dict exists $worst $clock $corner] || abs($offset) > abs([dict get $worst $clock $corner])} {
        dict set worst $clock $corner $offset
      }
    }
  }
}
puts $report "\nport registers against the mean arrival of their clock"
dict for {clock corners} $worst {
  dict for {corner offset} $corners {
    puts $report [format "port skew %-8s %-5s worst %+7s ps" $clock $corner [picoseconds $offset]]
    puts [format "clock: %s port registers at %s within %s ps of the mean" $clock $corner \
      [picoseconds [expr {abs($offset)}]]]
  }
}
foreach row [lsort $rows] {
  puts $report $row
}

# ============================================================================
# Lane and bank clock pins
# ============================================================================

# A lane's registers sit behind its own tree, whose rising latency its view
# gives as the clock tree paths of its clock pin (none in a budget view).
proc lane_latency {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $kind]
    if {[regexp $pattern $text -> value]} {
      lappend times $value
    }
  }
  if {[llength $times] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e-12}]
}

set internal [dict create slow [lane_latency $::env(SPMV_LANE_SLOW)] fast [lane_latency $::env(SPMV_LANE_FAST)] \
  default [lane_latency $::env(SPMV_LANE_SLOW)]]
puts $report "\nmacro clock pins against the core_clk mean (lanes with their own tree's latency)"
foreach pin [get_pins -quiet {u_lane*/clk u_vector_banks/*/u_macro/clk}] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival core_clk]} continue
  set inside [string match u_lane* [get_full_name $pin]]
  dict for {corner time} [dict get $arrival core_clk] {
    set registers [expr {$time + ($inside ? [dict get $internal $corner] : 0.0)}]
    puts $report [format "  %-7s %-40s arrival %7s ps, registers %7s ps, %+7s ps from the mean" $corner \
      [get_full_name $pin] [picoseconds $time] [picoseconds $registers] \
      [picoseconds [expr {$registers - [dict get $means core_clk $corner]}]]]
  }
}

# ============================================================================
# Lane port paths
# ============================================================================

puts $report "\nworst slack of paths into and out of the lanes"
# Each search frees the paths of the one before, so the slack is read at once.
proc worst_slack_of {delay corner args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

set lanes [get_cells -filter "ref_name == spmv_lane" *]
foreach delay {max min} {
  foreach corner {slow fast} {
    set into [worst_slack_of $delay $corner -to $lanes]
    set from [worst_slack_of $delay $corner -from $lanes]
    puts $report [format "  %-3s %-5s top to lane %8s ps, lane to top %8s ps" $delay $corner $into $from]
    puts [format "clock: %s %s slack top to lane %s ps, lane to top %s ps" $delay $corner $into $from]
  }
}

puts $report ""
close $report
report_clock_skew >> $build/reports/$stage.clock.rpt
