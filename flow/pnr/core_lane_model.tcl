# ============================================================================
# core_lane_model.tcl
# Lane budget timing view and early abstract
# ============================================================================

set build $::env(SPMV_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/lane

# ============================================================================
# Abstract
# ============================================================================

# Until the lane's own views are handed over, the abstract is written from
# the lane's floorplan and grid, which already fix its outline, pins and M6
# supply straps. Every routing layer up to M6 is blocked over the whole lane.
if {[info exists ::env(SPMV_LANE_ODB)]} {
  read_db $::env(SPMV_LANE_ODB)
  write_abstract_lef -bloat_occupied_layers $build/lane/spmv_lane.lef
  set lane [ord::get_db_block]
  set terms [$lane getBTerms]
  set lane_width  [[$lane getDieArea] dx]
  set lane_height [[$lane getDieArea] dy]
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(SPMV_LANE_LEF)
  set lane [[ord::get_db] findMaster spmv_lane]
  if {$lane eq "NULL"} {
    error "core_lane_model: $::env(SPMV_LANE_LEF) holds no spmv_lane"
  }
  set terms [$lane getMTerms]
  set lane_width  [$lane getWidth]
  set lane_height [$lane getHeight]
}
set dbu [[ord::get_db] getDbuPerMicron]

# ============================================================================
# Budgets
# ============================================================================

# Every lane port but clk and scan_en is timed at the boundary with the
# lane's share of the period, as the lane's own constraints budget it (45%
# inside, 55% outside). This is a budget, so placement meets the top's share
# whatever the lane achieves. The same value serves as clock to output for
# hold, which makes hold at the top optimistic until the real view arrives.
set period      1176.0
set inside      [expr {0.45 * $period}]
set clock_pin   clk
set untimed     {scan_en}
set pin_load    1.0
set output_slew 20.0
set max_load    60.0

# ============================================================================
# Ports
# ============================================================================

set ports [dict create]
foreach term $terms {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set direction [string tolower [$term getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $bit $direction]
  } else {
    dict set ports $name [list [list -1 $direction]]
  }
}

# ============================================================================
# Liberty
# ============================================================================

proc scalar_table {kind value} {
  return "        $kind (scalar) { values (\"[format %.1f $value]\"); }\n"
}

proc timing_block {direction is_clock untimed_pin} {
  global inside output_slew clock_pin
  if {$is_clock || $untimed_pin} {
    return ""
  }
  if {$direction eq "input"} {
    return [string cat \
      "      timing () {\n" \
      "        related_pin : \"$clock_pin\";\n" \
      "        timing_type : setup_rising;\n" \
      [scalar_table rise_constraint $inside] \
      [scalar_table fall_constraint $inside] \
      "      }\n" \
      "      timing () {\n" \
      "        related_pin : \"$clock_pin\";\n" \
      "        timing_type : hold_rising;\n" \
      [scalar_table rise_constraint 0.0] \
      [scalar_table fall_constraint 0.0] \
      "      }\n"]
  }
  return [string cat \
    "      timing () {\n" \
    "        related_pin : \"$clock_pin\";\n" \
    "        timing_type : rising_edge;\n" \
    "        timing_sense : non_unate;\n" \
    [scalar_table cell_rise $inside] \
    [scalar_table cell_fall $inside] \
    [scalar_table rise_transition $output_slew] \
    [scalar_table fall_transition $output_slew] \
    "      }\n"]
}

proc pin_body {direction is_clock untimed_pin} {
  global pin_load max_load
  set text "      direction : $direction;\n"
  if {$direction eq "input"} {
    append text "      capacitance : $pin_load;\n"
  } else {
    append text "      max_capacitance : $max_load;\n"
  }
  if {$is_clock} {
    append text "      clock : true;\n"
  }
  append text [timing_block $direction $is_clock $untimed_pin]
  return $text
}

set width  [expr {$lane_width / double($dbu)}]
set height [expr {$lane_height / double($dbu)}]

set types ""
set pins ""
set widths {}
foreach base [lsort [dict keys $ports]] {
  set bits [dict get $ports $base]
  set direction [lindex $bits 0 1]
  set is_clock [expr {$base eq $clock_pin}]
  set untimed_pin [expr {$base in $untimed}]
  if {[lindex $bits 0 0] < 0} {
    append pins "    pin ($base) {\n[pin_body $direction $is_clock $untimed_pin]    }\n"
    continue
  }
  set high [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 0}]]
  set low  [tcl::mathfunc::min {*}[lmap bit $bits {lindex $bit 0}]]
  set type_name "bus_${high}_${low}"
  if {$type_name ni $widths} {
    lappend widths $type_name
    append types [string cat \
      "  type ($type_name) {\n" \
      "    base_type : array;\n" \
      "    data_type : bit;\n" \
      "    bit_width : [expr {$high - $low + 1}];\n" \
      "    bit_from : $high;\n" \
      "    bit_to : $low;\n" \
      "    downto : true;\n" \
      "  }\n"]
  }
  append pins "    bus ($base) {\n      bus_type : $type_name;\n[pin_body $direction $is_clock $untimed_pin]    }\n"
}

set liberty [open $build/lane/spmv_lane.lib w]
puts $liberty [string cat \
  "library (spmv_lane_budget) {\n" \
  "  delay_model : table_lookup;\n" \
  "  time_unit : \"1ps\";\n" \
  "  voltage_unit : \"1V\";\n" \
  "  current_unit : \"1mA\";\n" \
  "  leakage_power_unit : \"1pW\";\n" \
  "  pulling_resistance_unit : \"1kohm\";\n" \
  "  capacitive_load_unit (1, ff);\n" \
  "  nom_process : 1;\n" \
  "  nom_temperature : 100;\n" \
  "  nom_voltage : 0.63;\n" \
  "  input_threshold_pct_rise : 50;\n" \
  "  input_threshold_pct_fall : 50;\n" \
  "  output_threshold_pct_rise : 50;\n" \
  "  output_threshold_pct_fall : 50;\n" \
  "  slew_lower_threshold_pct_rise : 10;\n" \
  "  slew_upper_threshold_pct_rise : 90;\n" \
  "  slew_lower_threshold_pct_fall : 10;\n" \
  "  slew_upper_threshold_pct_fall : 90;\n" \
  $types \
  "  cell (spmv_lane) {\n" \
  "    area : [format %.3f [expr {$width * $height}]];\n" \
  "    interface_timing : true;\n" \
  $pins \
  "  }\n" \
  "}"]
close $liberty
puts [format "core_lane_model: spmv_lane %.3f x %.3f um, %d port groups, %.1f ps inside" \
  $width $height [dict size $ports] $inside]
