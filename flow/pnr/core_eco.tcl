# ============================================================================
# core_eco.tcl
# Timing repair on the routed top from extracted parasitics
# ============================================================================

set build $::env(SPMV_BUILD)
read_db $build/5_2_route.odb
source $::env(SPMV_FLOW)/pnr/core_extract.tcl
read_top_parasitics $build/5_2_route.spef
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# ============================================================================
# Settings
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Place, orientation and cell of every instance
proc inst_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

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
# Timing on the routed top
# ============================================================================

# A round runs on any setup, slew or capacitance miss, or on hold under
# 5 ps beyond the SDC's uncertainty at either corner. Rerouted nets come out
# a few ps worse than the repair's estimate, so setup aims 10 ps above zero.
set hold_margin  5.0
set setup_margin 10.0

# The SDC times the ports against the mean clock arrival at this level's
# registers. Timed flat, with the lanes as netlists, that mean takes in the
# lanes' registers too, and the inputs' reference came earlier: 246.8 ps
# into the tree against 258.1 ps at FF in revision B (run RB3), so an
# input's hold there is about 11 ps shorter than here. The core clock's
# inputs are therefore repaired as if they could change 9 ps before the
# SDC's minimum, which with the margin above leaves them 14 ps here.
# Revision A's least input hold at sign-off is 15.5 ps (scan_in[5], run
# R6b), so this starts no round there. The SDC's own minimum is set back
# before the database and reports are written.
set port_hold_extra 9.0
set port_reference [at_mean_arrival core_clk]
set core_inputs [get_ports {elem_in_valid elem_in_data[*] elem_out_credit chain_in_*}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$port_reference -min [expr {-$port_hold_extra}] $core_inputs
puts [format "eco: inputs timed %.1f ps early against %s" $port_hold_extra [sta::get_full_name [lindex $port_reference end]]]
puts [format "eco: start setup %.3f ns slow, hold %.3f ns fast, %d slew, %d capacitance" \
  [expr {[worst_slack -max -corner slow] / 1000.0}] [expr {[worst_slack -min -corner fast] / 1000.0}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin ||
  [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]

# ============================================================================
# Repair round
# ============================================================================

if {$misses} {
  global_route -start_incremental
  set before [net_pins $block]
  set places_before [inst_places $block]

  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  # The delay cells are freed for hold alone. Freed for the whole round,
  # they served repair_design as long-wire buffers, whose 80 um wires then
  # broke sign-off's slew limit (run RB3).
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $delay_cells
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
  puts "eco: $rerouted nets routed again"

  # A pin beside a new or moved cell can lose its access point while its
  # net keeps the earlier wire, and the router then stops with DRT-1231
  # when it rips that net up. The nets of every cell within a site row of
  # a changed one, and of the cells named by an earlier attempt of this
  # stage or of an earlier run (SPMV_ECO_PINS, where a line that starts
  # with # is a comment), therefore lose their wires too.
  set reach [expr {round(0.27 * [$block getDefUnits])}]
  set changed {}
  dict for {name place} [inst_places $block] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      set box [[$block findInst $name] getBBox]
      lappend changed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set beside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach area $changed {
      lassign $area ax0 ay0 ax1 ay1
      if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
        lappend beside $inst
        break
      }
    }
  }
  if {[info exists ::env(SPMV_ECO_PINS)] && [file exists $::env(SPMV_ECO_PINS)]} {
    set channel [open $::env(SPMV_ECO_PINS)]
    foreach pin [split [string trim [read $channel]] "\n"] {
      if {[string match "#*" $pin]} continue
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "core_eco: no instance for pin $pin"
      }
      lappend beside $inst
    }
    close $channel
  }
  set cleared 0
  foreach inst $beside {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco: $cleared nets of [llength $beside] cells beside the changes routed again"

  global_route -end_incremental -congestion_report_file $build/reports/6_eco.congestion.rpt

  # SPMV_ECO_PROBE=access stops here: it computes the router's pin access
  # and counts the signal pins left without a preferred access point, then
  # exits without routing or writing a database (make core-eco-probe).
  if {[info exists ::env(SPMV_ECO_PROBE)]} {
    if {$::env(SPMV_ECO_PROBE) ne "access"} {
      error "core_eco: SPMV_ECO_PROBE is access, not $::env(SPMV_ECO_PROBE)"
    }
    pin_access
    set checked 0
    set without 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        incr checked
        if {[llength [$iterm getPrefAccessPoints]] == 0} {
          puts "eco probe: no access point [$inst getName]/[[$iterm getMTerm] getName]"
          incr without
        }
      }
    }
    if {$checked == 0} {
      error "core_eco: the probe found no signal pins"
    }
    puts "eco probe: $checked signal pins of standard cells, $without without a preferred access point"
    exit
  }
  detailed_route \
    -output_drc $build/reports/6_eco.drc.rpt \
    -verbose 1
  check_antennas -report_file $build/reports/6_eco.antenna.rpt
  if {![design_is_routed]} {
    error "core_eco: the design has unrouted nets"
  }
}

set_input_delay {*}$port_reference -min 0 $core_inputs
write_db $build/6_eco.odb

# ============================================================================
# Reports
# ============================================================================

extract_top $build/6_eco.spef
puts [format "eco: end setup %.3f ns slow, hold %.3f ns fast" \
  [expr {[worst_slack -max -corner slow] / 1000.0}] [expr {[worst_slack -min -corner fast] / 1000.0}]]

set stage 6_eco
source $::env(SPMV_FLOW)/pnr/core_clock_report.tcl
source $::env(SPMV_FLOW)/pnr/core_timing_report.tcl
