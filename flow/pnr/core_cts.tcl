# ============================================================================
# core_cts.tcl
# Top clock tree with the lane and bank clock pins
# ============================================================================

set build $::env(SPMV_BUILD)
read_db $build/4_place.odb

# The tree is built with the slow views alone: with both corners loaded the
# tree builder finds no physical cell for its dummy loads (CTS-0118).
set core_corners slow
source $::env(SPMV_FLOW)/pnr/core_corners.tcl
read_sdc $::env(SPMV_SDC)
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ============================================================================
# Settings
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, close to M1, while the
# tree is routed from M4 up, so the estimate is taken from M5 (19 ohm/um).
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ============================================================================
# Vector bank clock pins
# ============================================================================

# The tree builder puts every macro and hardened block on one macro tree,
# which clocked the banks well ahead of their own flops. The banks' clock
# pins are taken off their gated net here and hung on that net's register
# tree once it is built. The lanes stay on the macro tree, which gives them
# their views' insertion delay.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend bank_pins [list $pin [$pin getNet]]
  $pin disconnect
}
if {[llength $bank_pins] != 3} {
  error "core_cts: found [llength $bank_pins] vector bank clock pins"
}

# ============================================================================
# Clock tree
# ============================================================================

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# Each bank gets a leaf buffer of its own beside its clock pin, fed from
# the net above the nearest leaf of its gated tree, so the bank is clocked
# at the level of the flops that feed and capture it.
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pins face east, and the buffer stands just outside the bank's halo.
set buffer_offset [expr {round(2.5 * $dbu)}]
foreach entry $bank_pins {
  lassign $entry pin net
  set bank [$pin getInst]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  foreach buffer [leaf_buffers $net] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "core_cts: no leaf buffer under [$net getName] for [$bank getName]"
  }

  regexp {u_bank_([xrp])} [$bank getName] -> vector
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_bank_$vector]
  $buffer setLocation [expr {[[$bank getBBox] xMax] + $buffer_offset}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set leaf [odb::dbNet_create $block clknet_bank_$vector]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  puts [format "core_cts: %s clocked by %s beside its pin, fed beside %s (%.1f um)" \
    [$bank getName] [$buffer getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# ============================================================================
# Distant sinks
# ============================================================================

# The tree builder clusters no leaves on a small tree such as the ring
# clock's, and its last wires then reach registers 100 um away with over
# 150 ps of slew. Registers more than 40 um from their driving buffer get a
# buffer of their own at their centre.
set far_distance [expr {round(40 * $dbu)}]
set far_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] == 0} continue

  set x [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / double([llength $far]))}]
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_far_$far_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set leaf [odb::dbNet_create $block clknet_far_$far_buffers]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  puts [format "core_cts: %s takes %d registers %.0f um from %s" [$buffer getName] [llength $far] \
    [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [[$driver getInst] getName]]
  incr far_buffers
}

write_db $build/4_1_cts.odb
